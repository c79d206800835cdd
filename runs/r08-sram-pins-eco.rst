r08 SRAM pins, margins and the ECO in the flow
==============================================

Commit 8e63fda (operand isolation kept as nets) with the flow of r07 less the ``dont_touch``,
from synthesis to the GDS of the ECO at 4 threads to placement and 8 after, then a
``signoff run`` of every check on the result. Stage times: synthesis 77 s, floorplan 36 s,
placement 544 s, clock tree 195 s, global route 688 s, detailed route 1,724 s, ECO 17 min.

Flow
----

==================  ======================================================================
Stage               Result
==================  ======================================================================
Placement           224 read registers at their SRAM outputs, 294 buffers at the inputs.
                    Setup +0.64 ns, utilization 53.4%
Clock tree          3,075 buf_8 clock buffers (259 of them delay buffers), 309 gated roots.
                    Setup +0.45 ns and hold +0.05 ns after repair
Global route        Overflow 0 (Metal2 52%, Metal3 45%, Metal4 9%, Metal5 6%). Setup +0.20 ns
                    and hold +0.05 ns after repair, 191 hold buffers
Detailed route      16,416 markers, then 0 after five iterations and two antenna rounds
ECO                 Flow extraction: setup -0.30 ns and hold -0.22 ns before, +0.32 ns and
                    +0.04 ns after. No slew or load violation at any SRAM pin
==================  ======================================================================

Sign-off
--------

.. code-block:: text

   PASS  lock design size bench equiv antenna placement grid coverage parasitics corners macros
         exceptions constrained sdc routing lvs power ir gatesim rtl mutants drc goals
   fail  setup/func/slow_1p08V_125C: -0.074092 ns, u_delay_line/read_index[6]$_DFF_PN1_/Q to
         u_delay_line/read_index[12]$_DFF_PN1_/D; 1 of 20746 endpoints miss
   fail  fanout/func/slow_1p08V_125C: worst clkbuf_0_u_fir/fold_clk/X 16 (at most 8)
   fail  port_buffers: 8 ports meet logic with no buffer or pad between: scan_out[0] ...
   fail  slew/func/typ_1p20V_25C: 156.23 ps (at most 150), u_delay_line/write_pending$_DFF_PN0_/CLK;
         3 of 10078 pins over
   figures: synth_cells=72673 cell_area_um2=1.4051e+06 power_mw=38.296 hold_slack_ns=0.032312

The structure and crossings checks failed only because their pending rows had nothing left
to hold, and the rows were removed. The SRAM pin placement removed every SRAM slew and load miss of r05, the hold misses of r05
are gone, and the shift-mode reset bound closed the shift setup miss. The buf_8 tree took the
sign-off power of the workload from 47.1 to 38.3 mW.

Causes and fixes
----------------

The ECO met setup on the flow's extraction by 0.32 ns, but sign-off missed it by 0.07 ns on
the same path. Sign-off extracts with the kit's own rules and its via resistances, and reads
0.4 to 0.5 ns more delay than the flow's extraction on the delay line's long nets:

.. code-block:: text

        5  152.2046    0.7869    0.9070    4.2391 v u_delay_line/read_index[6]$_DFF_PN1_/Q
        5  141.8331    0.9609    1.1462    5.3853 ^ u_delay_line/_1205_/Y (sg13g2_inv_1)
        1  169.0464    0.8267    0.6600   11.1955 v u_delay_line/_1358_/Y (sg13g2_nand2_2)
                                          -0.0741   slack (VIOLATED)

Loaded into the flow's timer, sign-off's extraction gave -0.07 ns on this path, equal to
sign-off's figure. The ECO now times against sign-off's extraction of the routed block
(``make eco-parasitics``), with 0.1 ns of setup margin.

The tree builder leaves the root of a 16-sink gated tree unbuffered, and antenna diodes and
hold buffers added later push a few leaf nets over 8. A step after the tree and in the ECO
splits every clock net over 8 sinks into groups of neighbours, each behind its own buf_8.
Three clock pins see 156 ps of slew at the typical corner and 231 ps at the slow one. The ECO
doubles the size of any clock buffer whose sinks see over 200 ps at the slow corner. The scan
outputs are stitched after the ports were buffered, so the ECO puts a buffer between each
scan-out AND and its port.
