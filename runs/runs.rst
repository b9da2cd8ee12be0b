Runs
====

Each row is one run of the layout flow that decided something. The record
named in the first column gives its cause, fix and report lines. WNS and
TNS are setup at the slow corner, where a WNS of 0.00 means that no
endpoint fails and a positive one is the worst slack. Hold is the worst
hold slack, and overflow counts global-route tracks over the adjusted
capacity. Area is cells and macros over the core.

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
   * - cts-skew-bound, bound 0.4 ns
     - clock tree
     - 0.00
     - 0.00
     - +0.18 (slow)
     - not routed
     - not routed
     - 60.4%
   * - cts-skew-bound, bound 0.3 ns, hclk balanced
     - clock tree
     - 0.00
     - 0.00
     - +0.18 (slow)
     - not routed
     - not routed
     - 59.7%
   * - grt-bands, south band 160 um
     - global route
     - +0.14
     - 0.00
     - +0.10 margin met
     - 499 tracks on 387 edges
     - not routed
     - 59.8%
   * - grt-bands, south band 80 um
     - global route
     - +0.37
     - 0.00
     - +0.10 margin met
     - 6 tracks on 6 edges
     - not routed
     - 60.2%
   * - route-clock-drift, bound 0.3 ns
     - GDS
     - +0.39
     - 0.00
     - not measured
     - 33 tracks on 33 edges
     - 0
     - 60.4%
   * - route-clock-drift, bound 0.2 ns
     - GDS
     - +0.22
     - 0.00
     - not measured
     - 31 tracks on 31 edges
     - 0
     - 60.6%
   * - route-clock-drift, table clocks buffered
     - GDS
     - +0.09
     - 0.00
     - +0.16 (slow), +0.06 (fast)
     - 32 tracks on 31 edges
     - 0
     - 60.8%
   * - signoff-reset-trees, reset muxes fixed at the pins
     - GDS
     - -0.04
     - -0.07
     - +0.24 (slow), +0.09 (fast)
     - 22 tracks on 22 edges
     - 0
     - 60.9%
   * - signoff-reset-trees, reset trees bounded to every pin
     - GDS
     - -7.14
     - -9.28
     - not recorded
     - 7 tracks on 6 edges
     - 0
     - not recorded
   * - signoff-reset-trees, reset trees bounded to asynchronous pins
     - GDS
     - +0.07
     - 0.00
     - +0.12 (slow), +0.03 (fast)
     - 11 tracks on 11 edges
     - 0
     - 60.5%
   * - frozen-layout, RTL 70470f1, scan outputs held low
     - GDS
     - +0.20
     - 0.00
     - +0.08 (slow), +0.06 (fast)
     - 72 tracks on 62 edges
     - 0
     - 61.2%
   * - frozen-layout, setup margin 0.3 ns, capacitance margin, fe_strobe hold
     - GDS
     - +0.19
     - 0.00
     - +0.13 (slow), +0.06 (fast)
     - 60 tracks on 53 edges
     - 0
     - 61.4%
   * - signoff-full, the same layout read by the sign-off command
     - GDS
     - -0.09 (5 endpoints)
     - -0.27
     - +0.04 (fast, func), -0.007 (fast, shift)
     - 60 tracks on 53 edges
     - 0
     - 61.35%
   * - shift-hold-recovery, alive-flag delay cell (not kept)
     - GDS
     - +0.00 (met)
     - 0.00
     - met (shift fast); recovery -0.046 (11 endpoints)
     - not recorded
     - not recorded
     - not recorded
   * - shift-hold-recovery, delay cell and reset bound 6.0 ns (not kept)
     - GDS
     - -0.18 (3 endpoints)
     - -0.25
     - met
     - not recorded
     - not recorded
     - not recorded
   * - outline-63 o3, new die, estimates by corner, old margins
     - global route
     - -0.06 (flow)
     - -0.11 (flow)
     - +0.10 margin met
     - 36 tracks, 44 edges over
     - not routed
     - 63.45% (flow)
   * - outline-63 o6, margins 0.1 / none, recovery after global route
     - GDS
     - -0.073 (1 endpoint)
     - -0.07
     - met (func and shift)
     - about 40 edges, 1 track each
     - 0
     - 63.13%
   * - table-words o7, read registers at the table pins, shared ties
     - GDS
     - +0.097
     - 0.00
     - +0.036 (func fast), +0.010 (shift fast)
     - 41 edges, 1 track each
     - 0
     - 63.15%
   * - multi-mode-repair o12, routed repair in both modes, flat array names
     - GDS
     - +0.05 (flow)
     - 0.00 (flow)
     - met; shift recovery -2.009 (2,012 endpoints)
     - 50 edges, 1 track each
     - 0
     - 62.90%
   * - signoff-closure o13, reset bound in the routed func repair
     - GDS
     - +0.018
     - 0.00
     - +0.075 (func fast), shift met
     - 50 edges, 51 tracks
     - 0
     - 62.91%
   * - release-1.0, clean build of 9477acd, same DEF as o13, sign-off and release runs
     - GDS
     - +0.018
     - 0.00
     - +0.075 (func fast), shift met
     - 50 edges, 51 tracks
     - 0
     - 62.91%
   * - release-1.1, clean build of 0c1ecc3, same DEF as release-1.0, sign-off and release runs
     - GDS
     - +0.018
     - 0.00
     - +0.075 (func fast), shift met
     - 50 edges, 51 tracks
     - 0
     - 62.91%
   * - eco1, first placement: each new cell at the middle of all placed
       pins of its nets (runs/eco1.rst)
     - placement of the ECO's 51 cells
     - -1.41 (new paths, estimates)
     - not read
     - +0.36 (new paths, fast)
     - not routed
     - not routed
     - 62.92%
   * - eco1, second placement: middle of drivers and loads, in order
     - placement of the ECO's cells
     - -0.01 (new paths, estimates)
     - not read
     - met
     - not routed
     - not routed
     - 62.92%
   * - eco1, relaxation and X2 cells on wires over 250 um, incremental
       global and detailed route (runs/eco1.rst)
     - GDS
     - +0.018 (sign-off; new paths +0.88 on the stage's extraction)
     - 0.00
     - +0.075 (func fast), shift met
     - not read
     - 0
     - 62.92%
   * - release-1.2, clean build of 6ed7c1f: release 1.1's DEF again, then
       the ECO layout (runs/release-1.2.rst)
     - GDS
     - +0.018 (both levels)
     - 0.00
     - +0.075 (func fast), shift met
     - not read
     - 0
     - 62.91% / 62.92%
   * - pcc4-floorplan, row, 60 um band, die 2,448 x 1,632 um
       (runs/pcc4-floorplan.rst)
     - GDS
     - +0.06 (flow's extraction)
     - 0.00
     - +0.08 (func)
     - 1,123 on 555 edges, 40 short
     - 0
     - 61.97%
   * - pcc4-floorplan, column, 60 um band, die 2,448 x 1,632 um
     - global route, stopped
     - -5.29 (placement)
     - -158.94 (placement)
     - not routed
     - 5,381 on 3,716 edges, 2,083 short
     - not routed
     - not routed
   * - pcc4-floorplan, row, 60 um band, die 2,436 x 1,624 um
     - global route, stopped
     - not routed
     - not routed
     - not routed
     - 3,746 on 1,962 edges, 113 short
     - not routed
     - not routed
   * - pcc4-floorplan, row, 120 um band with cells, die 2,440.8 x 1,627.2 um
     - GDS
     - -1.09 (flow's extraction)
     - -18.11
     - +0.06 (func)
     - 805 on 483 edges, none short
     - 0
     - 62.65%
   * - pcc4-floorplan, row, 80 um band without cells, tree bound 0.15 ns
       (runs/pcc4-first-pass.rst)
     - GDS
     - -0.08 (flow's extraction)
     - -0.08
     - +0.07 (func)
     - 3,430 on 1,275 edges, none short
     - 0
     - 62.76%
   * - pcc4-floorplan, column, 80 um band without cells, final die
     - global route, stopped
     - -4.41 (placement)
     - -42.13 (placement)
     - not routed
     - 4,375 on 2,483 edges, 649 short
     - not routed
     - not routed
   * - pcc4-closure, strip of 22.68 um, one register region per lowest
       bank (runs/pcc4-closure.rst)
     - GDS
     - -1.25 (flow's extraction)
     - -39.97
     - +0.23 (func)
     - 692 on 436 edges, none short
     - not read
     - 63.19%
   * - pcc4-closure, the strip as a region for the lowest banks' registers
       and write buffers alone
     - GDS
     - -0.58 (flow's extraction)
     - -56.51
     - +0.03 (func, fast)
     - 7,752 on 4,270 edges, none short
     - not read
     - 63.21%
   * - pcc4-closure, the strip under a density limit of 35%
     - placement, stopped
     - not read
     - not read
     - not read
     - not routed
     - not routed
     - not routed
   * - pcc4-closure, every memory's registers in one region along its pins
     - GDS
     - -0.114 (sign-off)
     - -0.62 (flow's extraction)
     - not read
     - 1,238 on 692 edges, none short
     - not read
     - 62.69%
   * - pcc4-closure, regions of eight bits, write buffers not kept
     - GDS
     - met (sign-off)
     - 0.00
     - +0.07 (func, fast)
     - 1,486 on 873 edges, none short
     - not read
     - 62.56%
   * - pcc4-closure, regions of eight bits, write buffers kept
     - GDS
     - +0.253 (sign-off)
     - 0.00
     - +0.030 (sign-off)
     - 504 on 428 edges, none short
     - not read
     - 62.37%
   * - pcc4-closure, the same with recovery at 0.1 ns, strip of 30.24 um:
       the closed layout
     - GDS
     - +0.121 (sign-off)
     - 0.00
     - +0.055 (sign-off)
     - 429 on 332 edges, none short
     - 0
     - 62.68%
   * - pcc4-closure, closed layout at a placement density of 0.70
     - GDS
     - not read
     - not read
     - not read
     - 702 on 468 edges, none short
     - not read
     - not read
   * - pcc4-closure, closed layout at a placement density of 0.65
     - GDS
     - -1.23 (placement)
     - -53.51 (placement)
     - not read
     - not read
     - not read
     - not read
   * - pcc4-closure, closed layout with a band of 100 um
     - GDS
     - -0.77 (global route)
     - not read
     - not read
     - 3,242 on 1,552 edges, none short
     - not read
     - not read
   * - repairs, RTL with the clip flag and VERSION before the repairs
     - GDS
     - +0.025 (sign-off)
     - 0.00
     - +0.042 (sign-off)
     - not read
     - 0
     - 63.26%
   * - repairs, repaired RTL with the memories' test pins on functional nets
     - GDS
     - +0.07 (flow)
     - 0.00
     - +0.03 (flow)
     - not read
     - not read
     - 63.05%
   * - repairs, one copy of the own code and loop settings at the top
     - GDS
     - +0.06 (flow)
     - 0.00
     - +0.06 (flow)
     - not read
     - not read
     - 63.31%
   * - repairs, as the last with a setup margin of 0.05 ns
     - GDS
     - +0.03 (flow)
     - 0.00
     - +0.03 (flow)
     - not read
     - not read
     - 63.10%
   * - repairs, as the last with a setup margin of 0.07 ns
     - GDS
     - not read
     - not read
     - not read
     - not read
     - not read
     - 63.07%
   * - repairs, delay-line masks on the write strobe
     - GDS
     - not read
     - not read
     - not read
     - not read
     - not read
     - 63.17%
   * - repairs, top copy and delay-line masks
     - GDS
     - not read
     - not read
     - not read
     - not read
     - not read
     - 63.44%
   * - repairs, delay-line masks, setup margin 0.05 ns
     - GDS
     - not read
     - not read
     - not read
     - not read
     - not read
     - 63.02%
   * - repairs, repaired RTL, setup margin 0.05 ns
     - GDS
     - +0.04 (flow)
     - 0.00
     - +0.03 (flow)
     - not read
     - not read
     - 63.04%
   * - repairs, top copy, delay-line masks, setup margin 0.05 ns
     - GDS
     - +0.052 (sign-off)
     - 0.00
     - +0.061 (sign-off)
     - not read
     - not read
     - 62.70%
   * - repairs, repaired RTL, timing-driven placement without its repair
     - global route
     - not read
     - not read
     - not read
     - not read
     - not routed
     - 63.3% (global route)
   * - repairs, repaired RTL, clock-tree clusters of 12
     - GDS
     - +0.02 (flow)
     - 0.00
     - +0.04 (flow)
     - not read
     - not read
     - 63.16%
   * - repairs, repaired RTL, clock-tree clusters of 16 (kept)
     - GDS
     - +0.053 (sign-off)
     - 0.00
     - +0.031 (sign-off)
     - not read
     - 0
     - 62.94%
   * - repairs pcc4, repaired RTL (kept)
     - GDS
     - +0.092 (sign-off)
     - 0.00
     - +0.004 (sign-off)
     - not read
     - 0
     - 62.53%
   * - repairs pcc4, top copy
     - GDS
     - -0.61 (flow)
     - not read
     - -0.08 (flow)
     - not read
     - not read
     - 63.09%
   * - repairs pcc4, delay-line masks
     - GDS
     - -0.59 (flow)
     - not read
     - +0.03 (flow)
     - not read
     - not read
     - 63.11%
   * - repairs pcc4, top copy, delay-line masks, setup margin 0.05 ns
     - GDS
     - -0.34 (sign-off)
     - not read
     - +0.03 (flow)
     - not read
     - not read
     - 62.78%
   * - repairs pcc4, top copy, delay-line masks
     - GDS
     - -1.19 (flow)
     - not read
     - +0.05 (flow)
     - not read
     - not read
     - 63.08%
