Verification
============

Own checks
----------

Two checks cover what the sign-off command leaves open: the scan chains
of the routed layout and unknown control outputs after reset. You run them
from the repository root. Each prints its progress, ends with a PASS or
FAIL line and exits with a non-zero status on a failure or when a netlist,
a file list or a tool is missing.

.. list-table::
   :header-rows: 1

   * - Command
     - Design
     - Passes when
   * - ``make scan-check``
     - netlist of ``build/flow/pcc_final.def``, mode shift
     - the pattern shifted into every ``scan_in`` leaves the matching
       ``scan_out`` after exactly the length of that chain in the layout
   * - ``make reset-check``
     - RTL of ``rtl/files.f`` and the same netlist, mode func
     - no control output is unknown from the fourth core cycle of reset
       on, ``hreadyout`` is 1 and ``hresp`` 0, and the divided clocks start

Both checks read a copy of the current layout in ``build/checks/layout``
and print the checksum and date of the DEF that they copied, because the
layout can be rebuilt while they run. The scan check traces each chain from
``scan_out`` back to ``scan_in`` in that netlist and expects the same 16
chains that the flow's stitching reports. It then sets scan_mode and
scan_en, holds both resets inactive at their pins and starts every register
from a random value. Each chain is given a walking one, a walking zero and
random bits, 64 more than the longest chain, and the check finds the delay
at which the whole pattern appears at ``scan_out``.

The reset check asserts ``rst_n`` and ``hresetn`` at the start of the run,
while every register is unknown, and releases ``hresetn`` after 12 hclk
cycles and ``rst_n`` after 40 core cycles. After 24 more core cycles
``fe_strobe`` toggles once every 4 core cycles for 400 core cycles, and the
AHB stays idle. res_valid, dsp_valid, hreadyout, hresp, phase_west,
phase_east and scan_out (scan_en is 0) are checked in the middle of every
clk_core and hclk cycle.

You can point either check at another design to see it fail, with
``SCAN_NETLIST``, ``RESET_RTL_LIST`` or ``RESET_NETLIST`` on the make
command line. The scan check still takes its chain lengths from the
layout. The cases in ``tests/cases/scan`` and ``tests/cases/reset`` make
such designs and say what each check must report.
