Vizela-PCC specification
========================

Vizela-PCC removes the terminal's own carrier from the received transponder
band, so that the far carrier can be demodulated underneath it. The own signal
returns from the satellite about a quarter of a second after it was sent,
through several multipath fingers. The block stores every sent symbol for
324.7 ms, rebuilds the echo of each finger from the stored symbols, subtracts
the sum from the received samples and passes the residual to the demodulator.
It also despreads the far carrier from the residual, with early, prompt and
late taps per finger.

The block is one flat level, ``pcc``, in IHP SG13G2. It is timed in a
functional mode (``func``) and a scan-shift mode (``shift``) at the slow and
fast corners. The ports, registers and reset behaviour are specified in the
interface specification (Vizela-PCC interface). This document gives the
architecture, the arithmetic of the datapath, the clocking and the floorplan.

Rates
-----

One sample enters per ``clk_div4`` cycle, 38.75 Msample/s, which is four
samples per chip at 9.6875 Mchip/s. A symbol is 32 chips, so 128 samples or
512 core cycles (3.303 us). A QPSK symbol is stored as two bits, 32 symbols to
a 64-bit word. The six 512x64 memories hold 3,072 words, which is 98,304
symbols or 324.7 ms.

Units
-----

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Function
   * - ``pcc_clkgen``
     - clk_core, hclk, scan_clk
     - root clock muxes, phase counter, the two divider gates, strobe
       detection, ``phase_west`` and ``phase_east``
   * - ``pcc_reset``
     - every domain
     - reset synchronizers for ``rst_n`` and ``hresetn``, scan bypass
   * - ``pcc_sample_port``
     - clk_div4
     - captures ``fe_i`` and ``fe_q`` and holds the sample for the subtractor
   * - ``pcc_delay_line``
     - clk_div4
     - packs own symbols into words, six 512x64 memories, serves the symbol
       fetches of every finger
   * - ``pcc_finger_engine`` (FINGERS/4 copies)
     - clk_core
     - four fingers in turn: re-spread, shape, rotate, scale, correlate,
       loop steps; three 64x64 tables
   * - ``pcc_replica_sum``
     - clk_core
     - adds the replicas of every engine for one sample
   * - ``pcc_subtractor``
     - clk_div4
     - residual = sample - replica, saturated to 12 bits, drives ``res_*``
   * - ``pcc_despreader_bank``
     - clk_div2
     - FINGERS far-carrier fingers with early, prompt and late taps,
       serialized onto ``dsp_*``
   * - ``pcc_regfile``
     - hclk, clk_core
     - AHB-Lite slave in hclk, one four-phase crossing to clk_core,
       configuration and status registers in clk_core

Every cell that is not inferred sits behind a wrapper: ``pcc_sram_512x64``,
``pcc_sram_64x64``, ``pcc_clock_gate`` (sg13g2_slgcp_1), ``pcc_clock_mux``
(sg13g2_mux2_2), ``pcc_sync`` (two flops) and ``pcc_reset_sync``. The
parameter ``FINGERS`` sets the size. It is 4, 8 or 12, and FINGERS/4 engines
with three tables each are built.

Datapath arithmetic
-------------------

The arithmetic below is exact. The reference model and the RTL compute the
same bits, and the testbench compares them bit for bit. All values are two's
complement unless called unsigned. ``a >>> k`` is an arithmetic shift right,
which rounds towards minus infinity. ``sat_N(x)`` limits ``x`` to the range of
an N-bit signed number. ``wrap_N(x)`` keeps the low N bits.

Sample index
~~~~~~~~~~~~

Samples are numbered from 0, the first sample captured after the divided
domains leave reset. The sample index ``n`` counts every ``clk_div4`` cycle
after that. The transmit timeline uses the same index, so that symbol ``w``
of the own carrier occupies samples ``128 w`` to ``128 w + 127``. A symbol
presented with ``mod_valid`` in sample ``n`` is stored as symbol
``w = floor(n / 128) mod 98304``.

A window is a block of 128 samples that starts at a sample index divisible by
128. Window ``k`` holds samples ``128 k`` to ``128 k + 127``.

Delay line
~~~~~~~~~~

Symbol ``w`` is kept in word ``floor(w / 32) mod 3072`` at bits
``2 (w mod 32) + 1`` (Q) and ``2 (w mod 32)`` (I). Word ``a`` is row
``a mod 512`` of memory ``floor(a / 512)``. The packer collects a word in a
register and writes it when the symbol in slot 31 arrives. A slot that
receives no symbol keeps the bits that the register held. The word being
packed cannot be read, which is why the shortest finger delay is 64 symbols.
The limit holds for a running finger too. Its code phase must stay 64
symbols or more behind the symbol being stored, and its replica is
undefined closer than that. F_RATE and the code loop move a running finger,
so F_DELAY must lie above the minimum by as much as the rate and the loop
can move the finger while it runs.

Code phase
~~~~~~~~~~

A finger's code phase ``c`` is its position in the stored stream, in units of
1/64 chip with 12 further fraction bits. Its integer part ``C = c >>> 12``
lies in ``[0, M)`` with ``M = 98304 * 32 * 64 = 201,326,592``. From ``C`` the
engine forms:

* the stream chip ``q = floor(C / 64)`` and the table row ``r = C mod 64``,
* the symbol ``s = floor(q / 32)`` and the chip ``j = q mod 32``.

A finger is started with ``C = (16 n0 - D) mod M`` and fraction 0, where
``n0`` is the sample at which it starts and ``D`` is its delay register in
1/64 chip.

Re-spreading and shaping
~~~~~~~~~~~~~~~~~~~~~~~~

The eight taps ``t = 0 .. 7`` use the stream chips ``q + t``. Chip ``q + t``
belongs to symbol ``s + floor((j + t) / 32)`` at chip ``(j + t) mod 32``. With
the symbol bits ``b_I`` and ``b_Q`` and bit ``(j + t) mod 32`` of the own code
``k``, the chips are::

  chip_I[t] = +1 if b_I xor k = 0, else -1
  chip_Q[t] = +1 if b_Q xor k = 0, else -1

Each table word holds eight signed 8-bit taps, tap ``t`` at bits
``8 t + 7 .. 8 t``. Row ``r`` of the early (E), prompt (P) and late (L) table
gives::

  X_I = sum over t of tap_X[r][t] * chip_I[t]
  X_Q = sum over t of tap_X[r][t] * chip_Q[t]

for X in E, P and L. Each lies in -1024 .. 1024 and is kept in 12 bits.

Rotation and gain
~~~~~~~~~~~~~~~~~

The NCO phase ``theta`` is a 32-bit unsigned number (a full turn is 2^32). Its
top eight bits ``i = theta >> 24`` select::

  cos_i = round(511 * cos(2 pi i / 256))
  sin_i = round(511 * sin(2 pi i / 256))

which are 10-bit signed values. The prompt replica is rotated by the NCO::

  R_I = (P_I * cos_i - P_Q * sin_i) >>> 9
  R_Q = (P_I * sin_i + P_Q * cos_i) >>> 9

and scaled by the gain. The gain ``g`` is held as two 24-bit signed numbers,
and its top twelve bits ``h = g >>> 12`` enter the multiply::

  Y_I = (R_I * h_I - R_Q * h_Q) >>> 10
  Y_Q = (R_I * h_Q + R_Q * h_I) >>> 10

``R`` fits in 13 bits and ``Y`` in 14 bits. A finger that is not running, or is
in its first 32 samples after a start, gives ``Y = 0``.

Replica and residual
~~~~~~~~~~~~~~~~~~~~

The replica of sample ``n`` is ``S = sum of Y`` over every finger, in 18
bits. With the captured sample ``x``::

  res_I = sat_12(x_I - S_I)
  res_Q = sat_12(x_Q - S_Q)

A residual that leaves the east port with ``res_I`` or ``res_Q`` at a code
limit, 2047 or -2048, sets the sticky flag ``STATUS.CLIP``, so that firmware
can tell a residual that saturated from one that was cancelled. The
register, its clear and the latency at which a STATUS read shows it (N = -3
core cycles) are given in the interface (Vizela-PCC interface, sections
Register map and Clip flag), with the derivation of N from the synchronizer
and the access state machine. The register VERSION (0x0004) reads
0x0000_0102.

Correlation
~~~~~~~~~~~

Each running finger de-rotates the residual of the same sample with the NCO
value that built its replica::

  Z_I = (res_I * cos_i + res_Q * sin_i) >>> 9
  Z_Q = (res_Q * cos_i - res_I * sin_i) >>> 9

and correlates it with the conjugate of each unrotated replica X in E, P, L::

  A_X,I += (Z_I * X_I + Z_Q * X_Q) >>> 4
  A_X,Q += (Z_Q * X_I - Z_I * X_Q) >>> 4

The six accumulators are 30-bit signed. They are cleared at the start of each
window and take every sample of the window in which the finger is running and
past its first 32 samples.

Loop step
~~~~~~~~~

At the end of each window the loop step of every running finger computes,
with ``h`` the finger's gain at the last sample of the window::

  e_pll = A_P,Q * h_I - A_P,I * h_Q
  e_dll = (A_E,I - A_L,I) * h_I + (A_E,Q - A_L,Q) * h_Q

and the increments, with the shifts of the loop gain registers::

  dg_I     = A_P,I >>> mu
  dg_Q     = A_P,Q >>> mu
  dtheta   = wrap_32(e_pll >>> pll_p)
  dfreq    = wrap_32(e_pll >>> pll_i)
  dcode    = sat_16(e_dll >>> dll_p)
  drate    = sat_16(e_dll >>> dll_i)

A loop whose enable bit is clear gives increments of 0. The increments from
window ``k`` are applied at sample ``128 (k + 1) + 64``. They are formed with
the loop settings that the engine copied at the start of window ``k + 1``, and
they are dropped if the finger does not run in window ``k + 1`` or starts
again there.

The code loop has a proportional path (``dcode``) and an integral path
(``drate``). With the integral path alone the loop is a double integrator that
has no damping and diverges, so ``dll_p`` must be set so that the proportional
path is the stronger one. The stable shifts for the recommended tables are
given by the loop study of the reference model (Vizela-PCC reference model,
section Loop study).

State update
~~~~~~~~~~~~

Each running finger holds a code phase ``c``, a code rate ``rho`` (16-bit
signed, in units of ``2^-12`` of 1/64 chip per sample), an NCO phase
``theta``, an NCO frequency ``f`` (32 bits) and the gain ``g``. The values at
sample ``n`` follow from those at ``n - 1``. With ``u = 1`` when ``n mod 128``
is 64 and increments are pending, and ``u = 0`` otherwise::

  c(n)     = (c(n-1) + 16 * 4096 + rho(n-1) + u * dcode) mod (M * 4096)
  theta(n) = wrap_32(theta(n-1) + f(n-1) + u * dtheta)
  rho(n)   = sat_16(rho(n-1) + u * drate)
  f(n)     = wrap_32(f(n-1) + u * dfreq)
  g(n)     = sat_24(g(n-1) + u * dg)

A finger starts at a window start ``n0`` with ``c(n0)`` as above,
``theta(n0)``, ``f(n0)`` and ``rho(n0)`` from its phase, frequency and rate
registers, ``g(n0) = gain register * 256`` for each part, no pending
increments and cleared accumulators. Its state then advances in every sample
in which it runs, the 32 samples of the warm-up included.

Despreader bank
~~~~~~~~~~~~~~~

Far finger ``m`` has a delay ``d`` of 0 to 127 samples. At sample ``n`` its
position is ``p = (n - d) mod 128``. The taps use the far code ``k_far`` at
the chips::

  early  = ((p + 2) mod 128) >> 2
  prompt = p >> 2
  late   = ((p - 2) mod 128) >> 2

with value +1 where the code bit is 0 and -1 where it is 1. Each tap
accumulates ``res * chip`` for I and Q over the 128 samples from ``p = 0`` to
``p = 127``. At ``p = 127`` the finger emits, for the early, prompt and late
taps in that order::

  dsp_I = sat_16(acc_I >>> 3)
  dsp_Q = sat_16(acc_Q >>> 3)

A far finger accumulates only whole windows of its own, from a ``p = 0`` at
which it was enabled.

Finger engine
-------------

Each engine has a slot counter that follows the phase counter. In core cycle
``s`` of a sample period it starts finger ``s``. One sample of every finger
therefore enters each engine every four core cycles, which is the stated
throughput with every finger cancelled. The state of each finger lives in
four-entry register arrays. Each is read in the first stage and written back
two stages later, so an update is complete before the same finger returns
four cycles later and no forwarding is needed. E2 is the only writer of these
arrays. The loop step writes its results into a pending increment per finger,
which E0 adds at sample ``n mod 128 = 64``.

.. list-table::
   :header-rows: 1

   * - Stage
     - Work
   * - E0
     - read the finger state, add a pending increment, advance code and NCO
       phase, form the table row
   * - E1
     - table address registers beside each table
   * - E2
     - table read of E, P and L words, chip window of 8 chips, sine and
       cosine lookup, state write-back
   * - E3
     - six 8-term adder trees give the E, P and L replicas
   * - E4, E5
     - rotate P by the NCO
   * - E6, E7
     - scale by the gain
   * - E8
     - accumulate the four fingers of the engine
   * - E9
     - the replica sum adds the engines, registered beside the subtractor

The replica of a sample does not depend on that sample, so the engines work
three samples ahead of the sample port. The residual of sample ``n`` returns
to the engines one core cycle after it is formed. A short queue in each
engine keeps the E, P and L replicas and the NCO value of each finger until
then. Each engine has 24 multipliers of about 12 by 12 bits for the work of
each sample and one shared multiplier for the loop steps, which it uses in
turn for its four fingers.

Each finger fetches one symbol at a time from the delay line into a buffer of
two symbols (``s`` and ``s + 1``). After a start the finger needs 32 samples
to fill the buffer, and its replica and correlation stay zero for those
samples. The delay line is read rarely. Eight fingers and the packer use
under 10% of its access slots.

Table loads and reads use the engine's table port. The core side accepts one
only while the engine's own copy of its four enables is clear and stages E0 to
E2 are empty. Otherwise the access ends with an AHB error and changes nothing.
The tables are clocked by the ungated clk_core, so that an accepted access
takes effect in a cycle in which the dividers pause. In a paused cycle the
memory enable of every table stays low except for an accepted access.

Clocks, modes and resets
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Source
     - Period
     - Domain
   * - clk_core
     - pin
     - 6.45 ns
     - engines, replica sum, clkgen, core side of the register file
   * - clk_div2
     - generated, divide by 2
     - 12.9 ns
     - despreader bank
   * - clk_div4
     - generated, divide by 4
     - 25.8 ns
     - sample port, delay line, subtractor
   * - hclk
     - pin, asynchronous
     - 20 ns
     - AHB side of the register file
   * - scan_clk
     - pin
     - 40 ns
     - every register in mode shift

The dividers are clock gates on the clk_core tree, enabled by a two-bit phase
counter. A divided clock is a half-period pulse of clk_core every two or four
core cycles. Its rising edges are clk_core edges one gate delay late, so the
tree builder can balance both divided clocks against clk_core. Both are
created as generated clocks at the gate outputs, and every path among
clk_core, clk_div2 and clk_div4 is timed. There is no false path or clock
group among them. Each path across them starts and ends at registers placed
side by side and is timed in one core period. Fan-out happens in the
receiving domain after that register.

The front end toggles ``fe_strobe`` once per sample, on the core edge after
its sample edge, so the strobe changes only between 6.7 and 10.3 ns after the
sample edge. The block samples it with clk_core and sees the change at the
second core edge after the sample edge. The constraints therefore have one
two-cycle setup multicycle from ``fe_strobe`` to the detector register, and
the hold check stays at the first core edge. After reset the divider gates
stay closed until the first strobe change, which starts the phase counter in
phase. The divided domains start, and leave reset, only then. A later
mismatch re-phases the counter by pausing it for one to three core cycles
with both gate enables low and the engines' gates closed. A divided cycle is
therefore stretched, never shortened. The pause sets a sticky status bit.

The modes are ``func`` (scan_mode = 0, scan_en = 0) and ``shift``
(scan_mode = 1, scan_en = 1). In shift the root muxes select scan_clk for the
clk_core and hclk trees, and the divider gates are held open through their
test enable. Each domain's reset is then taken from its pin through a mux on
scan_mode, so shifting through a reset synchronizer never resets a domain.
The design has 16 scan chains, each inside one clock tree, so no lockup
latch is needed. Scan ports are declared in the RTL with the outputs tied
low, and the flow swaps and stitches the flops.

``rst_n`` resets clk_core and both divided domains, and ``hresetn`` resets the
AHB side of the register file. Each is asserted asynchronously and released
through its own synchronizer. The divided domains are released on a clk_div4
edge. What a reset of one domain alone does is given in the interface
specification.

Crossing with hclk
------------------

The hclk side holds only the AHB-Lite protocol. Each access crosses to
clk_core as one four-phase handshake that carries address, write data, size
and direction, and returns read data and an error flag. HREADYOUT stays low
until the acknowledge returns, so every write has taken effect in the core
before the next transfer starts. The held address, data, size and direction
registers have no reset and are loaded only when a request starts, after the
acknowledge has been seen low, so a reset of either side never changes them
while the other side reads them. Request and acknowledge both return to
zero and pass through ``pcc_sync``. Each side sees the other's reset through
a synchronizer. A request in flight when either side resets is withdrawn and
its access ends with an error, unless the core performed it before its
reset (Vizela-PCC interface, section Requests that meet), and the core side
accepts a request only after it has seen it low since its own reset.

The core side also counts 16 core cycles from its own release and answers
every request that it decodes before the count ends with an error. Until
the core side is out of reset, the slave answers with an error itself,
because it sees the core's alive flag low through its own synchronizer. In
func the core is released at the second core edge after ``rst_n`` rises, so
the count ends at the 18th. The slave raises the request at the end of the
first data-phase cycle of an access, the core samples it at the next core
edge and decodes it three edges later. An access is therefore performed
exactly when the end of its first data-phase cycle follows the 15th core
edge after the rise of ``rst_n``, an edge that comes 14 to 15 core cycles
after the rise. A release that the reset synchronizer sees one edge late moves this to
16 cycles. A request that its synchronizer sees one edge late is performed
slightly earlier. At the pins, the routed paths move the limit by less than
0.2 core cycles: ``rst_n`` reaches the core synchronizer 2.69 ns after the
pin, against 2.37 ns for its clock, and the request reaches its
synchronizer 3.29 ns after the hclk edge, against 2.46 ns for that clock
(slow corner, hand-off netlist and SPEF, run record Start guard). The
interface gives bounds of 13 and 17 core cycles, which leave close to one
core cycle beyond all three effects (Vizela-PCC interface, section Start
guard).

In scan capture the reset bypass releases the core as ``rst_n`` rises, and
both sides run on scan_clk. The count then ends at scan_clk edge 16. An
access whose address phase ends on edge 12 has its request raised at edge
13, sampled at edge 14 and decoded at edge 17, so it is the first that is
performed. Through the synchronizer, as in func, the first would be the one
that ends on edge 14.

The held bus is bounded by ``set_max_delay -ignore_clock_latency`` of 6.45 ns
with ``set_false_path -hold``, and the request and acknowledge are
synchronized.

Floorplan
---------

The outline is sized for 63% utilization, counted as cells and macros over
the core. The routed cells and macros of the frozen RTL cover 3.64 mm2
(2.44 mm2 of cells with scan, clock tree and repair, and 1.204 mm2 of
macros), so the core must hold 5.78 mm2. A 1.5:1 die with a 30 um core
margin then gives 3,021.6 x 2,014.4 um (6.087 mm2, under the 6.09 mm2 goal),
and a core of 2,961.6 x 1,954.4 um. The core carries 6,170 sites of 0.48 um
in each of 517 rows of 3.78 um.

::

   north  +-----------------------------------------------------------+
          | DL0 R0              DL1 R0              DL2 R0            |
          |        delay-line channel, 140 um, pins of both rows      |
          | DL3 MX              DL4 MX              DL5 MX            |
          | E0 R0 (pins down)   P0 R0               L0 R0             |
    west  |               engine 0 band                               |  east
    fe_   | sample    replica sum and subtractor          despreader  |  res_
    mod_  |  port              engine 1 band               bank       |  dsp_
          | E1 MX (pins up)     P1 MX               L1 MX             |
          |   register file, clkgen, resets, scan, clock roots        |
   south  +-----------------------------------------------------------+
              AHB-Lite, clk_core, hclk, scan_clk, rst_n, hresetn, scan_

Every macro lies with its long side west to east, so none walls off the
flow. The macros stand in three columns with 100 um gaps. The columns take
3 x 784.48 um and the gaps 200 um of the core's 2,961.1 um of rows, and the
remaining 407.7 um is shared equally by the west and east margins, which
puts the columns at x = 203.84, 1,088.32 and 1,972.80 um in the core.
The two delay-line rows face each other across the
channel, which holds the packer, the fetch port and the output multiplexer.
At 140 um the channel has the horizontal tracks for the read data of all six
banks. The south band below engine 1's tables is 80 um tall. It holds the AHB
slave, the resets and the clock roots, and is kept that small so that engine
1's logic stays above its tables and its table words do not cross the
table row through the gaps. The root clock muxes, the divider gates and the
reset bypass muxes are fixed at the south centre under their pins, so that
the divided clocks start beside clk_core and a reset in shift reaches its
tree without a detour.
North-south traffic uses Metal2 and Metal4 in the two gaps and the side
margins, because Metal5 runs west to east and the macros block Metal1 to
Metal4.

Each coefficient table's 64 read registers are kept in a band of four rows
(15.12 um) along the table's pin edge, outside its 8 um pin halo, so that
the read data reaches them without buffers after the table's access time.

The grid uses Metal1 rails, vertical TopMetal1 stripes (2.2 um at a pitch of
75.6 um) and horizontal TopMetal2 stripes (4 um at 75.6 um). Over every
macro, horizontal Metal5 stripes (2 um at a pitch of 20 um) cross its
Metal4 supply pins and join TopMetal1. The supply pins of the block are the
TopMetal2 stripes, fed at both ends at the west and east die edges. The
static drop budget is 3% of the supply on each rail. At the workload's
227 mW the drop is 0.92% (11.1 mV) with those feed points, most of it along
the TopMetal2 stripes, whose 1,510 um from each edge to the centre at
0.0145 ohm per square gives about 10 mV at 4 um width. Metal5 stripes across
the core would run parallel to the Metal1 rails, join only TopMetal1, and
take about 6% of Metal5's horizontal tracks, the only horizontal layer that
crosses the engine bands above Metal3. The grid generator also could not
build them here: with core Metal5 stripes at a pitch of 75.6 um, both
centred on rows and on rails of their own net, it left the rails near each
stripe unconnected and stopped because it could not repair them. The core
therefore has no Metal5 stripes. Signals route on Metal1 to Metal5.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Use
     - Macro
     - Count
     - Size (um)
     - Clock
   * - own-symbol delay line
     - RM_IHPSG13_1P_512x64_c2_bm_bist
     - 6
     - 784.48 x 191.34
     - clk_div4
   * - coefficient tables E, P, L
     - RM_IHPSG13_1P_64x64_c2_bm_bist
     - 3 per engine
     - 784.48 x 64.36
     - clk_core

At the slow corner the 64x64 gives read data 5.15 ns after its clock and needs
0.85 ns of hold on address and 1.05 ns on data. The table read is the hardest
path of the block. Its read data goes straight into a register placed at the
macro's pins. The BIST ports are tied inactive and A_DLY is tied to 1.

Derivative pcc4
---------------

The level ``pcc4`` is the RTL of level ``pcc`` at FINGERS = 4, for the
smaller terminal. It has one finger engine with its
three coefficient tables, the same six delay-line memories, because the
delay line's depth is set by the round trip and not by the finger count,
and two despreader units. Ports, clocks, modes, resets, port budgets and
the workload target of 4.0 core cycles per sample are those of ``pcc``, and
the top module keeps the name ``pcc``.

.. list-table::
   :header-rows: 1

   * - Item
     - pcc
     - pcc4
   * - ID
     - 0x5043_4308
     - 0x5043_4304
   * - VERSION
     - 0x0000_0102
     - 0x0000_0102
   * - finger engines, tables
     - 2, 6
     - 1, 3
   * - despreader units
     - 4
     - 2
   * - results on dsp_* per symbol
     - 3 x 8
     - 3 x 4
   * - scan chains
     - 16
     - 16, of 114 hclk flops and 567 to 743 core flops
   * - die (um)
     - 3,021.6 x 2,014.4
     - 2,440.8 x 1,627.2

``dsp_*`` keeps its frame: each enabled far finger sends early, prompt and
late at the end of its window, and the finger field takes the values 0 to
3. The register map is that of ``pcc``, and the finger registers above
finger 3 answer with ERROR as unmapped addresses.

``make pcc4-src`` copies ``rtl/``, ``tb/`` and ``model/`` as they stand,
with the bench patched as for level ``pcc``, into ``build/pcc4/src``,
applies the derivative's bench patch there and sets FINGERS = 4 as the
top's default in the copy, since the sign-off bench may not override a
parameter. The four-finger cases are generated by the model into
``tests/cases/pcc4``.

Size and outline
~~~~~~~~~~~~~~~~

Synthesis of the copy gives 62,958 cells and 1.017 mm2 of cells beside
1.052 mm2 of macros (six 512x64 and three 64x64). The routed layout holds
76,195 cells of 1.283 mm2, 1.26 times the synthesized cell area, against
1.29 times at full size.

The die is 1.5:1 with the core 30 um inside it, and the routed cells and
macros must fill between 62.5% and 63% of the core. A die of 2,436 x
1,624 um gave 63.08%, and the next one tried, 2,440.8 x 1,627.2 um
(3.972 mm2, its width a whole number of 0.48 um sites), gave 62.76% in
the first layout and gives 62.68% (2.335 mm2 of 3.725 mm2 in 414 rows) in
the closed one. ``make pcc4-layout-checks`` holds the routed utilization
within that band, and the level's locked limits hold the die to at most
3,975,000 um2.

Floorplan
~~~~~~~~~

::

   north  +--------------------------------------------------------+
          |   DL0 R0 (pins down)        DL1 R0                     |
          |        delay-line channel, 140 um                      |
          |   DL2 MX (pins up)          DL3 MX                     |
          |   DL4 R0                    DL5 R0                     |
    west  |   band, 80 um: capture strips at DL4 and DL5 pins      |  east
    fe_   |   E R0 (pins down)          P R0 (pins down)           |  res_
    mod_  |                                                        |  dsp_
          |  sample port   engine   summer, subtractor  despreader |
          |   L MX (pins up)                                       |
          |   register file, clkgen, resets, scan, clock roots     |
   south  +--------------------------------------------------------+
              AHB-Lite, clk_core, hclk, scan_clk, rst_n, hresetn, scan_

Every macro lies with its long side west to east. Two columns of 784.48 um
share the core's 2,380.8 um with a central north-south gap of 160 um, and
the west and east margins take about 326 um each, which puts the columns
at x = 355.92 and 1,300.40 um on the die. The gap is held to at most 30%
cells, since it carries the north-south wires (register bus, fetches,
clock trunk) on Metal2 and Metal4.

The delay line takes three rows of two along the north edge. Banks 0 and 1
face banks 2 and 3 across the 140 um channel, which holds the packer, the
fetch port and the output multiplexer, as at full size. Banks 4 and 5
stand back to back with banks 2 and 3, 40 um below them, with their pins
facing south. The early and prompt tables hang 80 um below banks 4 and 5.
That band carries the lower banks' wires and the west-east traffic, and
holds no cells except in a strip of 30.24 um (eight rows) along the pins of
banks 4 and 5. The strip holds those banks' capture registers and a kept
buffer at each of their write-data pins, so that no pin faces a band where
its own registers and buffers may not stand. The late table stands above
the 80 um south band under the early table, facing up. The engine's logic,
the summer and the subtractor take the height between the tables, the
sample port lies west at the ``fe_`` pins, and the despreader bank east at
the ``dsp_`` pins.

Every memory's 64 read registers are kept in front of their own pins, in
eight regions of eight bits, each as wide as its bits' pins and four rows
deep. At placement no read-data pin then reaches more than 120 um to a
load, and no write-data pin more than 600 um to its driver, which the
floorplan check holds.

The tables could also stand in one column, west, early and prompt facing
each other across their capture bands and late back to back with prompt.
At placement that arrangement missed setup by 4.4 ns where the row met it,
and its global route stopped on congestion, because the stack walls off
the west-east wires below the delay line. The row arrangement was chosen
(runs/pcc4-floorplan.rst).

Pins keep the full size's edges and order. The clock and reset roots are
fixed at the south centre under their pins by the released script.

Power grid
~~~~~~~~~~

The grid keeps the full size's structure and pitches: Metal1 rails,
vertical TopMetal1 stripes of 2.2 um and horizontal TopMetal2 stripes of
4 um at 75.6 um, and Metal5 stripes over the memories. The block's supply
pins are the TopMetal2 stripes, 21 of VDD and 21 of VSS, fed at both ends
2 um inside the west and east die edges. Sign-off reads these 84 feed
points from the level's configuration. The flow's final report estimated
108 mW without the workload's activity. Sign-off measures 123.5 mW for the
workload on the closed layout, and a static drop of 0.61% (7.3 mV) against
the 3% budget.

The scan chains, clock trees, constraints and repair settings are those of
the full size, with two exceptions. The tree builder's skew bound is
0.15 ns in place of 0.2 ns, because the routed layout of the band without
cells at 0.2 ns clocked the early table's capture registers 0.435 ns after
the table. Area recovery after global routing keeps 0.1 ns of setup slack
in place of 0.05 ns, because the flow reads setup up to 0.12 ns better than
sign-off and this outline has room for the cells.
