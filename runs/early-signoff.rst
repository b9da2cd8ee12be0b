Early sign-off on the placed layout
===================================

The sign-off command was run early on the placed DEF of the enlarged
outline::

   signoff run signoff/pcc.toml --early build/flow/pcc_place.def --out build/signoff-early

The first run failed its sdc check on four items. Every port with a delay
in the constraints needs a budget in the sign-off configuration, and the
specification's limits give budgets only to the functional ports in mode
func::

   fail input_delay/func: scan_in[0]: no [[timing.port]] gives input_ns (the SDC has [0, 10] ns as written at slow_1p08V_125C)
   fail output_delay/func: phase_east, phase_west, scan_out[10] and 14 more: no [[timing.port]] gives output_ns
   fail input_delay/shift: fe_i[0], fe_i[10], fe_i[11] and 94 more: no [[timing.port]] gives input_ns
   fail output_delay/shift: dsp_finger[0], dsp_finger[1], dsp_finger[2] and 113 more: no [[timing.port]] gives output_ns

The constraints themselves were sound. The budgets that they set where the
specification says nothing (phase outputs at half a core period, scan
ports in func at the phase ports' 3.2 ns or the AHB's 10 ns, and every port
in shift at 10 ns on scan_clk) were added to the sign-off configuration,
each with its reason. The locked limits were not changed.

.. list-table::
   :header-rows: 1

   * - Check
     - First run
     - Second run
   * - lock
     - pass, 2 of 2
     - pass, 2 of 2
   * - placement
     - not applicable (no taps on this kit)
     - not applicable
   * - exceptions
     - pass, 3 of 3
     - pass, 3 of 3
   * - constrained
     - pass, 19 of 19
     - pass, 19 of 19
   * - sdc
     - fail, 20 of 24
     - pass, 24 of 24
   * - verdict
     - FAIL
     - PARTIAL, the best an early run gives

Both runs note that the two-cycle setup multicycle on fe_strobe (functional
constraints, strobe window) is not proved by the command and needs the
project's own proof or assertion, and that rst_n and hresetn are timed by
their set_max_delay alone. The read data pins' limit of 0.064 pF that both
SDCs set passed the limits items in both modes.
