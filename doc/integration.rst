Bantry-CRE integration
======================

Bantry-CRE is a flat IHP SG13G2 hard macro of 2144 x 1608 um that correlates the reflected
GNSS channels of the receiver against a replica of the direct signal. It takes a 72-bit
sample stream from the ADC interface on its west edge and is read by the host over APB on
its south edge. It runs on two asynchronous clocks, ``clk`` at 115 MHz and ``pclk`` at
50 MHz, and has one supply, VDD and VSS, on TopMetal1 straps. TopMetal2 is left to the chip.
The north-east corner of the outline is a keep-out for the chip's process and temperature
monitor.

The views and figures below are those of release 1.2 (commit 235807f), from run r32, ``make
signoff`` from a clean checkout of that commit, which gave SIGNOFF PASS with +0.571 ns of
setup slack and +0.079 ns of hold slack over both modes and the slow, typical and fast corners.
Sign-off's antenna check is the one antenna reading of the block, and it passed.

Moving from release 1.1 to 1.2
------------------------------

Release 1.2 keeps the outline, keep-out, ports, pin positions, pin layers and supply pins of
releases 1.0 and 1.1: the final layout's pins equal the pin table below (``make pin-check``,
PASS on 177 pins in r32). A chip that used 1.1 changes the views that it reads:

* Function. When the host writes a weight or a coefficient while the replica path runs, every
  beamformer and filter sample is formed wholly from the old or wholly from the new value, and
  a gain written just before a block's first sample becomes that block's gain, with the
  adaptation going on from it (Bantry-CRE specification, section Adaptive gain). A host that
  writes these registers only while the path is off, as the interface asks, sees no change.
* Timing models and parasitics. The mean clock arrival at the registers is 4.841 ns after the
  ``clk`` pin at the slow corner and 1.908 ns at the fast corner (4.755 and 1.896 ns in 1.1),
  and 0.838 and 0.345 ns after the ``pclk`` pin. The port budgets count from these means, so
  the constraints of the ports are unchanged, but a chip tree balanced to 1.1's insertion
  delay must be balanced again to 1.2's.
* Margins. Setup at the slow corner passes by +0.571 ns (1.1: +0.206 ns), and hold by
  +0.143 ns (slow), +0.139 ns (typical) and +0.079 ns (fast), against 1.1's +0.141, +0.132 and
  +0.079 ns.
* Power. Full load takes 33.89 mW of standard-cell power against 34.50 mW, idle 4.21 mW
  against 4.38 mW and partial load 16.31 mW against 16.72 mW, so the idle share is 12.41%
  (12.71%) and the partial share 48.14% (48.4%).

Outline and keep-out
--------------------

Coordinates are in um from the block's south-west corner, in the orientation R0 in which
the block was built. The core margin is 15 um on every side, and the rows are snapped to the
site grid inside it. The keep-out is a 200 x 200 um square in the north-east corner. It holds
no cells, no signal routing and no grid, and the block's supply straps stop 1.64 um below it.

==============================  =========  =========  =========  =========
Area                            x min      y min      x max      y max
==============================  =========  =========  =========  =========
Die                             0          0          2144       1608
Core (rows)                     15.36      15.12      2128.80    1591.38
North-east keep-out             1944       1408       2144       1608
==============================  =========  =========  =========  =========

The block routes its signals on Metal2 to Metal5 and its grid on Metal1, Metal5 and
TopMetal1, and the six SRAMs block Metal1 to Metal4 over their area. The chip can therefore
route over the block only on TopMetal2, and over the keep-out on any layer. The west pins lie
between 150 and 800 um from the south edge and the south pins between 15 and 280 um from the
west edge. The north and east edges carry no pins, so the block can sit against the monitor
and the analog front end on those sides.

Pins
----

Every signal pin sits on the die edge. The sample stream uses Metal3 on the west edge and
every other pin uses Metal2 on the south edge. The pin placer chose each pin's position in
its region from the placement, so the bits of a bus are not in order and the table gives
each one. Positions are pin centres. The domain is the clock of the logic behind a port, and
``static`` marks the two test controls that hold one value in each mode.

The table is written from the final layout database by::

   openroad -python -exit scripts/pin_table.py build/cre/results/ihp-sg13g2/cre/eco/6_final.odb doc/integration_pins.rst

.. include:: integration_pins.rst

The function of every port is in the Bantry-CRE interface, section Ports.

Supply grid
-----------

The block has one supply. The SRAMs' periphery and array supplies are joined to VDD inside
the block, so the chip sees only VDD and VSS. The block contains no decoupling cells, and its
fill is plain filler.

=========  ==========  ===========  ===========================  ==============================
Layer      Direction   Width (um)   Pitch (um)                   Extent
=========  ==========  ===========  ===========================  ==============================
Metal1     horizontal  0.44         3.78, one rail on each row   Every row, ending at the
                                    edge, VDD and VSS            keep-out's west edge
                                    alternating
Metal5     horizontal  2.0          20.0 for each net            Over the six SRAMs only
TopMetal1  vertical    2.2          75.6 for each net, VDD       Full height, except the five
                                    37.8 east of each VSS        straps east of x = 1944, which
                                                                 stop below the keep-out
=========  ==========  ===========  ===========================  ==============================

The TopMetal1 straps are the block's supply pins. There are 28 of each net, the first VSS
strap centred at x = 28.96 and the first VDD strap at x = 66.76. The Metal1 rails connect
straight up to them, and the Metal5 straps over the SRAMs join the macros' Metal4 supply
pins to them.

The chip's grid should run horizontal TopMetal2 straps across the block and drop TopVia2
onto every TopMetal1 strap of the same net that they cross. The block has no TopMetal2 shape,
so the chip's straps can lie anywhere over it. They must keep 5 um from each other where one
of two neighbours is wider than 5 um and they run side by side for more than 50 um (the
kit's TM2.bR). The chip's own grid may pass over the keep-out, but the block gives it
nothing to connect to there.

The 3% limit on static IR drop per rail covers the chip's grid and the block's together,
because their drops add. Sign-off measured 0.060% on VSS and 0.060% on VDD in run r32, with
the TopMetal1 straps as ideal supplies, and the chip's grid down to those straps can take the
rest.

Clocks
------

========  ===========  ==================  ==================  =================
Clock     Mode         Period              Setup uncertainty   Hold uncertainty
========  ===========  ==================  ==================  =================
``clk``   ``func``     8.695 ns (115 MHz)  0.261 ns            0.050 ns
``pclk``  ``func``     20 ns (50 MHz)      0.600 ns            0.050 ns
``clk``   ``shift``    40 ns (25 MHz)      1.200 ns            0.050 ns
``pclk``  ``shift``    40 ns (25 MHz)      1.200 ns            0.050 ns
========  ===========  ==================  ==================  =================

``clk`` and ``pclk`` are asynchronous to each other. The only crossing is the APB bridge,
which passes a request and an acknowledge through two-flop synchronizers and holds address
and data stable while they are up. The chip needs no phase or frequency relation between
the two clocks.

The block was signed off with setup at the slow corner (1.08 V, 125 C) and hold at the slow
and fast (1.32 V, -40 C) corners, with extracted parasitics and 5% on-chip variation. The
derates are 0.95 early and 1.05 late on both cell and net delays. Every input was driven by
an ``sg13g2_buf_4`` and every output loaded with 20 fF.

The clock reaches the block's registers through its own tree. At the slow corner the mean
arrival is 4.841 ns after the ``clk`` pin and 0.838 ns after the ``pclk`` pin, and at the fast
corner 1.908 ns and 0.345 ns (run r32). The
port budgets below count from these mean arrivals, so the chip should balance its tree to
the block's clock pins with these insertion delays. The Liberty models carry the exact
timing from each pin.

Resets
------

Each clock has its own active-low reset. Each reset is asserted asynchronously and released
through a two-flop synchronizer in its own domain, so the chip can drive it from any
glitch-free source without timing it to the clock. The Bantry-CRE specification, section
Resets, gives the full behaviour, and the table gives what the chip must respect. An access
counts in the ``pclk`` cycle of its setup phase.

===========  ========  ==============================  =========================================
Reset        Domain    Minimum length                  After release
===========  ========  ==============================  =========================================
``rst_n``    ``clk``   160 ns, with both clocks        The first sample accepted is one offered at
                       running (18 ``clk`` and         the sixth rising edge of ``clk`` with
                       8 ``pclk`` cycles)              ``rst_n`` high. An APB access in the first
                                                       2 ``pclk`` cycles ends with ``pslverr``.
                                                       An access in the 3rd or 4th ``pclk`` cycle
                                                       ends with ``pslverr`` and no effect, or
                                                       normally. From the fifth cycle accesses
                                                       are normal
``presetn``  ``pclk``  160 ns, with both clocks        An access in the first cycle is held with
                       running                         ``pready`` low until the bridge is ready.
                                                       ``irq`` follows the core again from the
                                                       fourth rising edge of ``pclk`` at which
                                                       ``presetn`` is high
===========  ========  ==============================  =========================================

The two resets may be released in either order or together. The specification fixes the
outcome of an access in each case, and no order leaves the block in an undefined state.
The host's first access should start no earlier than the fifth ``pclk`` cycle after
``rst_n`` rises, so that it does not end with ``pslverr``. The core reset does not clear the
SRAMs, and nothing reads them before writing.

In test mode the synchronizers are bypassed so that scan controls every reset. The tester
then holds both resets inactive while it shifts.

Scan and test controls
----------------------

The block has full scan in eight chains. Chains 0 to 6 hold the ``clk`` flops and chain 7
the ``pclk`` flops, so no chain crosses a clock domain and none has a lockup latch.

=====  ========  ==============  ===============  ===========================
Chain  Clock     Input           Output           Flops
=====  ========  ==============  ===============  ===========================
0      ``clk``   ``scan_in[0]``  ``scan_out[0]``  1,451
1      ``clk``   ``scan_in[1]``  ``scan_out[1]``  1,452
2      ``clk``   ``scan_in[2]``  ``scan_out[2]``  1,452
3      ``clk``   ``scan_in[3]``  ``scan_out[3]``  1,452
4      ``clk``   ``scan_in[4]``  ``scan_out[4]``  1,452
5      ``clk``   ``scan_in[5]``  ``scan_out[5]``  1,452
6      ``clk``   ``scan_in[6]``  ``scan_out[6]``  1,452
7      ``pclk``  ``scan_in[7]``  ``scan_out[7]``  90
=====  ========  ==============  ===============  ===========================

The flow stitches the chains after placement, and the order of the flops in each chain is in
the stitching report (``3_scan_chains.rpt`` among the placement reports of the final build).

=============  =========================  ============  ===============================
Control        Function operation         Scan shift    Effect of 1
=============  =========================  ============  ===============================
``test_mode``  0                          1             Bypasses both reset
                                                        synchronizers
``scan_en``    0                          1             Selects the scan data inputs,
                                                        opens every clock gate and
                                                        enables ``scan_out``
=============  =========================  ============  ===============================

Both controls are static in each mode, and the chip must hold them at 0 in function
operation. While ``scan_en`` is 0 every ``scan_out`` is held low by an AND gate, and each
``scan_in`` reaches only scan data inputs that are deselected. Shift runs at 25 MHz on both
clocks. Capture has ``test_mode`` at 1 and ``scan_en`` at 0.

SRAMs and their test access
---------------------------

=========================  =====  ====================================  ==================
Instances                  Count  Macro                                 Use
=========================  =====  ====================================  ==================
Delay-line banks 0 to 3    4      ``RM_IHPSG13_1P_512x32_c2_bm_bist``   Replica delay line
Dump banks 0 and 1         2      ``RM_IHPSG13_1P_256x48_c2_bm_bist``   Dump banks
=========================  =====  ====================================  ==================

The SRAMs have no test access from the block's pins. Every BIST input (``A_BIST_EN``,
``A_BIST_CLK``, ``A_BIST_MEN``, ``A_BIST_WEN``, ``A_BIST_REN``, address, data and bit mask)
is tied to 0, ``A_DLY`` is tied to 1, and the bit mask ``A_BM`` is tied to all ones, so every
write stores the whole word. The SRAMs are not in the scan chains. Their arrays can be
exercised only through the function: the dump banks through dumps that the host reads back
over APB, and the delay line through the correlation results.

Port budgets
------------

The block was timed with these external delays. Each counts from the mean clock arrival at
the block's registers, as given under Clocks, not from the clock pin.

======================================  ========  =====================  ====================================
Ports                                   Clock     ``func`` delay (ns)    Budget left to the chip
======================================  ========  =====================  ====================================
``smp_valid``, ``smp_data``             ``clk``   input, 0 to 3.9        3.9 ns from the chip's launching
                                                                         edge to the west pins
``paddr``, ``psel``, ``penable``,       ``pclk``  input, 0 to 10.0       10 ns from the chip's launching
``pwrite``, ``pwdata``                                                   edge to the south pins
``prdata``, ``pready``, ``pslverr``,    ``pclk``  output, 0 to 10.0      10 ns from the pins to the chip's
``irq``                                                                  capturing register, less its setup
                                                                         and uncertainty
``scan_in[0]`` to ``scan_in[6]``,       ``clk``   input and output,      Tester's budget, 10 ns each way
``scan_out[0]`` to ``scan_out[6]``                0 to 10.0
``scan_in[7]``, ``scan_out[7]``         ``pclk``  input and output,      Tester's budget, 10 ns each way
                                                  0 to 10.0
``rst_n``, ``presetn``                  none      not budgeted           Asynchronous, see Resets
``test_mode``, ``scan_en``              none      held by case analysis  Static
======================================  ========  =====================  ====================================

In ``shift`` every port has 0 to 10 ns in and out against its clock at 40 ns.

The sample budget is short because the ADC interface sits next to the west edge, so the
interface's output registers should be placed against the west pins and clocked from the same
branch of the chip's ``clk`` tree that feeds the block. The APB bridge sits across the die, and
its 10 ns each way leave room for the long wires and their buffers. The minimum delays of 0
mean that an input must not change before the clock edge reaches the block's registers at
the mean arrival, and that the chip's path from an output pin to its capturing register must
cover that register's hold time. A chip register that is clocked earlier than the block's
mean arrival needs hold delay on the chip's side. The inputs were timed as driven by an
``sg13g2_buf_4`` and the outputs with a load of 20 fF, so the chip's drivers should be at
least that strong and its loads no larger, or it buffers at the pins.

The sample stream must also keep its rate. The input port accepts at most one sample every
two ``clk`` cycles, and a sample offered in the cycle right after an accepted one is dropped
and counted as a rate error (Bantry-CRE specification, section Sample format). ``irq`` is a
level in the ``pclk`` domain, so an interrupt controller on another clock must synchronize it.

Power
-----

The figures are standard-cell power at the typical corner (1.20 V, 25 C), from gate-level
runs of the final netlist with sign-off's extraction, ``clk`` at 115 MHz. The SRAMs are given
apart and are left out of the shares. Each workload is a run of the testbench (``sustained``,
``idle`` and ``partial`` in Verification, section Runs), and the figures are those of run
r32, with release 1.1's (run r30) in brackets.

===============  ===========================================  ===================  =============  ==================
Workload         Activity                                     Standard cells (mW)  SRAMs (mW)     Share of full load
===============  ===========================================  ===================  =============  ==================
Full load        Both channels with every lag, one sample     33.89 (34.50)        0.108 (0.108)  100%
                 every two cycles
Idle             Stream arriving, replica path and both       4.21 (4.38)          0.002 (0.002)  12.41% (12.71%)
                 channels off                                                                     (at most 15%)
Partial          LHCP alone with 12 lags                      16.31 (16.72)        0.101 (0.101)  48.14% (48.4%)
                                                                                                  (at most 50%)
===============  ===========================================  ===================  =============  ==================

Hand-off views
--------------

``make views`` writes every view of the final layout into ``build/cre/views/``, and ``make signoff``
runs it after the sign-off run, whose extraction the parasitics and timing models use.

=============================  ===================================  ==============  ========================
View                           File in ``build/cre/views/``         Corner or mode  Read back by
=============================  ===================================  ==============  ========================
Layout                         ``cre.gds``                                          sign-off's DRC and LVS
Abstract                       ``cre.lef``                                          ``check-abstract``
Timing model, slow             ``cre_slow_1p08V_125C.lib``          1.08 V, 125 C   ``check-timing-model``
Timing model, fast             ``cre_fast_1p32V_m40C.lib``          1.32 V, -40 C   ``check-timing-model``
Netlist                        ``cre.v``
Netlist with physical cells    ``cre_physical.v``
Parasitics, slow               ``cre_slow_1p08V_125C.spef``         1.08 V, 125 C
Parasitics, fast               ``cre_fast_1p32V_m40C.spef``         1.32 V, -40 C
Constraints, function          ``cre_func.sdc``                     ``func``
Constraints, scan shift        ``cre_shift.sdc``                    ``shift``
=============================  ===================================  ==============  ========================

The SPEF files are sign-off's extraction. The kit's extraction rules are nominal only, so
the slow and fast files carry the same values and differ in ``*C_UNIT`` (1.12 and 0.88 pF),
which scales every capacitance. A reader that ignores ``*C_UNIT`` gets nominal
capacitance at both corners. The netlist without physical cells is for simulation and
timing. The one with physical cells
also lists the fill and other cells that have no function, for LVS at the chip level.

The abstract gives the notched outline on the OVERLAP layer, every signal pin on its layer,
the TopMetal1 straps as VDD and VSS pins, and obstructions on Metal1 to TopMetal1 over the
rest of the core. Each signal pin also carries the antenna areas of the cells on its net,
taken from the kit's cell and SRAM LEFs and given on the pin's layer, so the chip's router
can protect the block's inputs. An input gets the sum of the gate areas that its net reaches
(``ANTENNAGATEAREA``), and an output the diffusion area of its driver (``ANTENNADIFFAREA``).
Where the flow placed diodes on an input's net, their diffusion area is given as well. Note
that ``paddr[0]`` and ``paddr[1]`` reach no cell, because APB addresses are word-aligned, and
carry a gate area of 0. ``check-abstract`` reads the abstract back into OpenROAD and fails
unless the keep-out and TopMetal2 hold no obstruction and every pin matches the layout's. It
then sums the areas again from the final layout database and the kit's LEFs and fails on any
pin whose value or layer differs, or where one is missing. The timing models are
written one corner per session from the routed netlist with sign-off's extraction, without
the SDC's driving cell, which would otherwise enter every arc. ``check-timing-model`` compares
56 setup, hold and clock-to-output figures of 17 ports with flat timing of the same layout and
parasitics, within 1 ps, which covers the Liberty's rounding of values and loads. The SDC views
are the project's constraints read with the built tree at the slow corner and written out by
OpenROAD, so that each port budget is a plain number against the clock pin of a register at
the mean arrival, with no procedure of the sign-off installation left in them.

Known limits and open items
---------------------------

* The partial share has 1.9 points of margin (48.14% against 50% in run r32).
* Hold passes by 0.079 ns at the fast corner and 0.143 ns at the slow one (r32), on a lag's
  shadow capture. The block's clock insertion delay is about 4.8 ns at the slow corner and
  1.9 ns at the fast one, so a chip that times the block from its Liberty models must balance
  its own tree to it.
* No capture mode has its own constraints. Capture paths are the functional paths, timed in
  ``func`` at 115 MHz, and the reset bypass is timed in ``shift`` at 25 MHz, but a capture
  cycle with ``test_mode`` at 1 and ``scan_en`` at 0 was not timed as a mode of its own.
* No test patterns are delivered. Verification shifts a pattern through every chain in
  simulation, and the chip's ATPG must treat the SRAM outputs as unknown.
* The SRAMs have no BIST or other test access, as described above.
* The timing models carry no on-chip variation or uncertainty, and no model of the ``shift``
  mode or the typical corner is written. The resets, scan ports and clock-tree arcs are not
  among the figures that ``check-timing-model`` compares.
* The stricter antenna reading in the run record "r14 Clean sign-off of release 1.0" is not
  repeated.
* The abstract gives gate and diffusion areas but no partial metal or cut areas
  (``ANTENNAPARTIALMETALAREA``), so the chip's antenna check counts only its own wiring on a
  net into the block and not the block's wire from the pin to its first cell.
* The IR figure assumes ideal supplies at the TopMetal1 straps. The chip's grid adds its own
  drop, as described under Supply grid.
