Start guard
===========

Release 1.0's interface said that an access in the first 16 core cycles
after ``rst_n`` rises ends with ERROR. The design counts those 16 cycles
from the core's synchronized release and judges a request when it reaches
the core side, so a read issued 14 cycles after the rise ended OKAY. In
scan mode the interface fixed no cycle at all, which left mutant 7 (the
select of the clk_core reset bypass held at func) without a test. The RTL
is frozen, so the rule was taken from what the design does and written in
terms that a bus master sees.

Old and new rule
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - Release 1.0
     - Now (Vizela-PCC interface, section Start guard)
   * - func
     - ERROR in the first 16 core cycles after ``rst_n`` rises
     - ERROR when the first data-phase cycle ends 13 core cycles or less
       after the rise, performed from 17, either way in between
   * - scan capture
     - no cycle given
     - ERROR when the address phase ends on scan_clk edge 11 or earlier
       after the rise, performed from edge 12

Derivation
----------

The core is released at the second clk_core edge after the rise (c2) and
counts 16 cycles, so a request decoded at c19 or later is performed. The
slave raises the request at the end of the first data-phase cycle. The
request synchronizer samples it at the next core edge cp, and the decode
runs at cp+3, so the access is performed when p is 16 or more, that is when
the end of the first data-phase cycle follows c15. c15 comes 14 to 15 core
cycles after the rise, depending on the phase of clk_core against
``rst_n``. A release that the reset synchronizer sees one edge late makes
it 16, and a request that its synchronizer sees late is performed slightly
earlier. Before the core side has left reset, the slave ends the access
with ERROR itself, from its synchronized copy of the core's alive flag.

The routed paths at the pins were read from the hand-off netlist and SPEF
in OpenSTA, mode func, with scan_mode and scan_en held at 0:

.. list-table::
   :header-rows: 1

   * - Path
     - Slow
     - Fast
   * - ``rst_n`` pin to the core synchronizer's reset pin
     - 2.69 ns
     - 1.00 ns
   * - clk_core at that synchronizer
     - 2.37 ns
     - 0.95 ns
   * - hclk at the request register, plus its clock-to-output and wire
     - 2.60 + 0.69 ns
     - 1.07 + 0.26 ns
   * - clk_core at the request synchronizer
     - 2.46 ns
     - 0.99 ns

Together they move the limit by less than 0.2 core cycles, to between 13.9
and 15.0 core cycles, or 16.0 with a late reset release. The interface's
bounds of 13 and 17 leave about one core cycle on each side. With hclk at
20 ns (3.1 core cycles) the address phase ends up to 9.9 core cycles after
the rise for a certain ERROR and from 13.9 for a performed access. The
slave judges at once only when ``hresetn`` has been high for four hclk
cycles, because it waits two cycles after its own synchronized release.

In scan capture every register runs on scan_clk and the bypass releases the
core as ``rst_n`` rises. The count ends at scan_clk edge 16, and a request
raised at edge A+1 is decoded at edge A+5, so the first access performed is
the one whose address phase ends on edge 12. With the bypass select held at
func, the release goes through the synchronizer and the first is on edge 14.

Test
----

``+test=start_guard`` (``tb/pcc_tb_start_guard.sv``) writes OWN_CODE after
each pulse of ``rst_n`` and reads it back, so that an ERROR must leave 0 and
an OKAY must have written. In func it releases ``rst_n`` 0.05, 0.3, 0.5, 0.7
and 0.95 core cycles before a core edge, at a random hclk phase, and takes
in turn the last write that must end ERROR, one between the bounds and the
first that must end OKAY (36 pulses). In scan capture it sets ``scan_mode``
to 1 with ``scan_en`` at 0, clocks the bench's AHB master with scan_clk,
releases ``rst_n`` 0.05 to 0.95 scan_clk cycles after an edge and writes
with the address phase on edge 11 and on edge 12 (10 pulses).

Runs
----

.. list-table::
   :header-rows: 1

   * - Design
     - Run
     - Result
   * - RTL
     - ``scripts/run_bench.sh``, all 12 runs
     - 12 passed, 0 failed, runs 4.1 s together
   * - RTL
     - sign-off command, design and bench checks, on a copy of the checkout
     - bench PASS, 17 of 17 items, RTL simulation 6.7 s
   * - synthesized and routed netlists
     - sign-off command, gatesim check, with the start guard run alone
     - PASS, 2 of 2 items, from three random starts and all ones each,
       296 s
   * - RTL, bypass select held at func (mutant 7)
     - ``scripts/run_bench.sh --only start_guard``
     - FAIL: all 5 writes on edge 12 ended ERROR
   * - RTL, guard shortened to 8 cycles
     - the same
     - FAIL: 17 checks, writes that must end ERROR ended OKAY
   * - RTL, guard lengthened to 20 cycles
     - the same
     - FAIL: 13 checks, writes that must end OKAY ended ERROR

Every run used the RTL of commit 1513f88 with the bench files as they
stand, except the shortened and lengthened guards, which ran on the RTL of
commit 280aad3 with the same checks and older progress lines. The design
check of the copy failed only because the copy left out ``flow/``. The routed netlist was written by the sign-off command from the
release DEF (sha256 5b896c5d...). The figures measured on the RTL were the
same on both netlists and all starts::

   func: latest ERROR at 14.05 and earliest OKAY at 14.13 core cycles after rst_n rose, at the end of the first data-phase cycle
   func: 5 writes between the bounds ended OKAY and 7 ERROR
   scan capture: latest ERROR on edge 11 and earliest OKAY on edge 12 after rst_n rose

In func every write between the bounds ended as the derivation predicts
from its release phase: ERROR up to 14 core cycles plus that phase and OKAY
after it. With the mutant the scan line reads ERROR on edge 12 and no OKAY.

Open
----

The sign-off mutant check was not run again, so its figures (27 of 30 and
18 of 20) are still those of the last run. Scan capture is simulated here
but is not a timed mode of the release, and metastability of the two
synchronizers is argued, not simulated. The bench now has 12 runs, the most
that the sign-off command allows. The integration notes still tell you to
start no AHB access in the first 16 core cycles after ``rst_n`` rises,
which is safe under the new rule.
