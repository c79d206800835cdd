r21 Tree-stage trials of the release 1.1 fixes
==============================================

Run r20 failed sign-off because the SRAM clock taps hung two delay-line SRAMs on a buf_1
inside a delay chain. These trials ran the tree stage (``do-4_1_cts do-4_cts``, 8 threads) on
a copy of r18's placement, built from commit 0f2ddae, with the tree scripts of commits
6e9ead6 and c1dfeda. Each SRAM now hangs behind a buffer of its own beside the chosen node.
Times and edges are at the slow corner on placement estimates.

====================================  ==============  ==============  ==============  ==============
Tree stage                            r18             r21a            r21b            r21c (kept)
====================================  ==============  ==============  ==============  ==============
SRAM clock buffer                     none            buf_4           buf_8           buf_8
Port registers aligned in the tree    no              no              no              yes
SRAM clock edges (ns)                 0.23 to 1.37    0.25 to 0.39    0.17 to 0.29    0.17 to 0.29
Hold buffers                          506             271             287             271
Hold cells on the sample inputs       214             73              89              72
Setup after repair (ns)               +0.187          +0.148          +0.187          +0.187
====================================  ==============  ==============  ==============  ==============

In r18 ``delaybuf_78_clk``, a buf_1, drove the 1,044 um wire to two delay-line SRAMs with an
edge of 1.37 ns, which sign-off read as 1.585 ns in r20. Release 1.0 had 73 hold cells on the
sample inputs at this stage.

Two things were dropped. A buf_4 (r21a) leaves the wires of 500 to 800 um to the SRAMs with
edges up to 0.39 ns on estimates, and extraction reads such wires about 1.5 times longer,
close to the SRAM pin's limit of 0.595 ns. The buf_8 of r21b loads its node more, and the
sample stream's data gate then came out late at hold repair, which padded its 72 inputs with
16 cells more. In r21c the port registers' clock step (``flow/port_clocks.tcl``) runs in the
tree stage before hold repair as well as in the ECO:

.. code-block:: text

   [INFO FLW-0713] u_input.u_data_gate.u_cell CLK moved behind a buffer on delaynet_78_clk
   [INFO FLW-0713] u_input.valid_q$_DFF_PN0_ CLK moved behind a buffer on clknet_1_0_1_clk_regs
   [INFO FLW-0714] 2 clock pins of port registers and their gates moved towards the mean arrival of 5.110 ns
   [INFO FLW-0707] SRAM clocks on buffers of their own: 6, chain buffers removed: 22
   [INFO FLW-0712] Clock pin drivers: 8 moved clock pins on drivers of their own

In r20 the tree stage had put 214 hold cells on the sample inputs, for a clock that the ECO
then moved 0.7 ns earlier. They cost 0.21 mW in every workload and were all of the 0.23 mW by
which r20's top-level cells exceeded release 1.0's in idle (power by instance of both final
netlists, idle activity, sign-off's typical extraction).

The rows rebuild on r18's placement with ``make cts`` and ``SRAM_CLOCK_BUFFER=sg13g2_buf_4
TREE_PORT_CLOCKS=0`` (r21a), ``TREE_PORT_CLOCKS=0`` (r21b) or the defaults (r21c).

Checks seen failing
-------------------

The tree stage's new stop (``check_clock_drivers`` in ``flow/clock_drivers.tcl``) was run on
r18's tree-stage database, with every SRAM clock pin as a moved pin. It stops on three pins,
one more than sign-off found, since ``u_dump/u_sram[1]`` hung on a buf_1 that drove 612 um:

.. code-block:: text

   [WARNING FLW-0710] Clock pin driver: u_delay_line/g_bank\[0\].u_sram/u_macro/A_CLK is driven by delaybuf_78_clk (sg13g2_buf_1)
   [WARNING FLW-0710] Clock pin driver: u_delay_line/g_bank\[2\].u_sram/u_macro/A_CLK is driven by delaybuf_78_clk (sg13g2_buf_1)
   [WARNING FLW-0710] Clock pin driver: u_dump/u_sram\[1\].u_bank/u_macro/A_CLK is driven by delaybuf_375_clk (sg13g2_buf_1)
   [ERROR FLW-0711] 3 of 6 moved clock pins hang on a buf_1 or a delay-chain cell

The pin check (``make pin-check``, ``scripts/pin_check.sh``) passes on r14's final layout and
fails on r20's:

.. code-block:: text

   PIN CHECK PASS: 177 signal pins as in doc/integration_pins.rst

   release:    ``irq``          Metal2  217.440  0.360   0.200       0.720        out        pclk
   layout:     ``irq``          Metal2  210.240  0.360   0.200       0.720        out        pclk
   ...
   PIN CHECK FAIL: 116 signal pins differ from doc/integration_pins.rst

``scripts/power.sh`` now stops on r14's synthesized netlist:

.. code-block:: text

   POWER FAIL: .../base/1_2_yosys.v holds 82 modules, not one flat module; flatten it first (yosys flatten)

The pin list ``flow/pin_positions.tcl`` was written by ``scripts/pin_list.py`` from r14's
final layout. Placed on r14's floorplan database, it gives a pin table equal to release 1.0's
byte for byte, and the pin placer then finds no pin to place (``Number of I/O 0``).

Not checked
-----------

The trials stopped at the tree stage, so none of their figures is routed or extracted.
