r31 Clean run of the write-race RTL
===================================

``make signoff`` from a clean checkout of commit 27d1f60, with ``build/`` linked to an empty
folder and the Makefile's eight layout threads. The commit holds the write-race RTL (the
beamformer's second beat on a copy of the weights taken in the first, the FIR's products on a
copy of the coefficients, the normalizer's block update held off for a gain written in the
cycle before), the testbench's ``write_race`` run and the narrowed crossing entries. Every
flow input but the RTL equals release 1.1's (commit 66b82e8). The run was stopped in detailed
routing, about 1 h 40 min in, once the tree stage of a fix had been tried on a copy of its
placed database.

Synthesis gave 70,703 cells (release 1.1: 69,641). The weight copy adds 80 flops and a
multiplexer in front of each weight input of the beamformer's multipliers, and the coefficient
copy 80 flops.

Cause
-----

The limiting setup path of release 1.1 runs from ``u_regs/active_rhcp_on`` into the
beamformer's ``element_sum`` registers (run record r29), and the weight multiplexer lies on the
beamformer's side of it. At the tree stage the path failed by more than release 1.1's margin:

.. code-block:: text

   4_1_cts.log, setup repair with 0.3 ns of margin
   0*   |  0 |   0 |   0 | ... |   -1.836 | ... | 63 | u_lhcp_gate.u_cell/GATE
   final| 0 | 183 | 301 | ... |   -0.076 | ... | 23 | u_beamformer/element_sum\[33\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 365 hold buffers.
   4_cts_timing.rpt: worst slack max -0.19

The worst path at the tree stage (placement parasitics, slow corner) launches at 6.336 ns and
captures at 4.865 ns, so 1.47 ns of its 8.695 ns go to clock skew, and the repair had strung
two chains of 6 and 11 ``rebuffer`` buf_1 cells along it. The launch clock passes the settings
gate ``u_regs/u_active_gate`` and two levels of buf_4 behind it, after a branch that the tree
builder had already balanced down to the gate. Over every clock gate of the block, the mean
arrival of the registers behind it against the 5.345 ns mean of all ``clk`` registers, with
the worst setup slack launched from them:

=================================  =========  ==========  ==================
Gate                               Registers  Late (ns)   Worst launch (ns)
=================================  =========  ==========  ==================
``u_regs/u_active_gate``           39         +0.971      -0.190
``u_regs/u_committed_gate``        76         +0.920      -0.170
``u_regs/u_position_gate``         17         +0.489      +0.301
``u_delay_line/u_fetch_gate``      65         +0.299      +0.383
``u_dump/u_index_gate``            7          +0.986      +0.705
=================================  =========  ==========  ==================

Every other gate's registers launch paths with more than 0.8 ns of slack. Global routing read
the same path at -0.634 ns after its own repair (172 buffers, 31 endpoints left), against a
margin that the ECO would have had to find:

.. code-block:: text

   5_1_grt.log
   final | 0 | 155 | 172 | 0 | 189 | +0.1% | -0.634 | -24.4 | -12.2 | 31 | u_beamformer/element_sum\[31\]$_DFF_PN0_/D
   [INFO RSZ-0032] Inserted 305 hold buffers.

Fix
---

Commit 235807f adds a tree-stage step ahead of hold repair (``flow/late_gates.tcl``): a clock
gate whose registers arrive more than 0.5 ns after the mean and launch a path that fails setup
moves its clock pin up its own clock path by that lateness, behind a buf_4 of its own. On a
copy of this run's placed database the step moved the two ``u_regs`` gates and no other:

.. code-block:: text

   [INFO FLW-0713] u_regs/u_active_gate.u_cell CLK moved behind a buffer on delaynet_323_clk
   [INFO FLW-0713] u_regs/u_committed_gate.u_cell CLK moved behind a buffer on clknet_2_1_1_clk
   [INFO FLW-0715] 2 late gates with failing launch paths moved towards the mean arrival of 5.337 ns

================================  ===========  ==============
Tree stage                        r31          with the step
================================  ===========  ==============
Setup buffers of the repair       301          13
Setup after the repair (ns)       -0.076       +0.129
Worst setup, stage report (ns)    -0.19        +0.11
Hold buffers                      365          398
================================  ===========  ==============

Run r32 is the clean run of that commit. Nothing of this run went further than global routing,
and its routed, ECO and sign-off stages were not reached.
