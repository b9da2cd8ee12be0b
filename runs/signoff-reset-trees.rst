Sign-off timing of the routed layout: reset trees in shift
==========================================================

The routed layout with buffered table clocks (run route-clock-drift, last
column) was given to the sign-off command's slack, electrical and antenna
checks, which extract the layout afresh. Antennas and the electrical
checks passed (the 768 read-data pins held to 0.064 pF). Slack failed::

   fail setup/func/slow_1p08V_125C: -0.076104 ns, g_engine[1].u_engine/slot[0]$_DFF_PN0_/Q to g_engine[1].u_engine/e1_gain_i[12]$_DFF_PN0_/D; 2 of 41652 endpoints miss
   fail recovery/shift/slow_1p08V_125C: -1.6302 ns, rst_n to g_engine[1].u_engine/pending_theta[0][2]$_DFFE_PN0P_/RESET_B; 6885 of 20137 endpoints miss

In shift each domain's reset runs from its pin through a bypass mux to
every register, within the 6.45 ns bound of the shift constraints. The
flow times only mode func, where case analysis switches that path off, so
nothing had shortened it. The worst path spent 2.66 ns reaching the
clk_core bypass mux, which placement had pulled 600 um north towards its
registers, and 5.2 ns in a reset tree of single-fanout repeaters.

Two fixes followed, one run each. The three bypass muxes are now fixed at
the south centre under the reset pins, which cut the way to the mux to
0.53 ns, but the trees stayed slow (-3.80 ns, now on the delay line's
registers). After the clock tree, the flow then bounds each reset tree
from its last synchronizer stage to every asynchronous pin at 6.45 ns,
which is the shift bound with the synchronizer's clock-to-output standing
in for the way from the pin. Repair then shortened the trees, and shift
recovery passed at every corner. A first try bounded the trees to every
endpoint, which took in the reset-gated outputs below and left the flow
at -7.14 ns on them, so the bound now ends at the asynchronous pins.

.. list-table::
   :header-rows: 1

   * - Sign-off figure
     - Before
     - Muxes fixed at the pins
     - Muxes fixed, trees bounded
   * - recovery, shift, slow
     - -1.630 ns, 6,885 endpoints
     - -3.800 ns, 1,637 endpoints
     - met
   * - setup, func, slow
     - -0.076 ns, 2 endpoints
     - -0.258 ns, 13 endpoints
     - -0.322 ns, 11 endpoints
   * - output setup, shift
     - met
     - -8.645 ns (rst_n to dsp_valid)
     - -6.652 ns (rst_n to res_valid)
   * - hold, all modes and corners
     - met
     - met
     - met

The RTL changed between all three runs. From the second run on, the RTL
in the working tree gates dsp_valid and res_valid with the reset, so the
shift constraints' bound of 6.45 ns from the reset pins meets an output
budget of 10 ns and cannot be met by any layout. That is a question for
the RTL and the shift constraints, not for the layout.

The setup misses lie in the engines' logic (the loop gain update, the E3
shaping into the queue, the read-back multiplexer into bus_rdata). On the
last layout the flow's own extraction read +0.071 ns where sign-off read
-0.322 ns, since sign-off extracts the slow corner with maximum wire
resistance and capacitance. The flow's setup repair now aims 0.15 ns
beyond zero, which was not enough for the read-back path. On the last
layout the sign-off command's clocks check passed (19 of 19 items, a built
tree, clock-pin slew and port registers near their clock's mean), and its
worst hold slack was +0.029 ns. Its routing, grid, power and decks checks
were not run on these layouts.
