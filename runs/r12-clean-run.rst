r12 Clean run of the clock-domain change
========================================

Commit 518809d, ``make signoff`` from a fresh clone with ``build/`` linked to an empty
folder. The flow ran through placement, the tree, routing, the ECO and the final GDS
without a stop, and the sign-off run then failed one check, ``clocks``. The run was stopped
there, before DRC, LVS and the project checks, to fix the ECO.

Flow
----

.. code-block:: text

   4_1_cts   [INFO CTS-0037] Total number of delay buffers: 503
             Delay chain buffers resized to buf_1: 253
             [INFO FLW-0703] Clock nets over fanout 8: 2 buffers added
             worst slack max 0.05, worst slack min -0.00 (after the tree's repair)
   5_1_grt   [INFO RSZ-0046] Found 1054 endpoints with hold violations.
             [WARNING RSZ-0064] Unable to repair all hold checks within margin.
             2051 s in repair_timing, one scan-data hold endpoint left at -0.029 ns
   6_0_eco   [INFO FLW-0704] ECO: 16 clock buffers upsized for sink slew
             [INFO RSZ-0032] Inserted 379 hold buffers.
             worst slow max slack 0.749 ns, slow min 0.144 ns, fast min 0.047 ns

The larger tree of r11 (insertion delay 4.7 to 6.5 ns at the slow corner after the tree,
against about 3.2 ns in r10) brought many more hold repairs: 1,849 hold buffers after the
tree and 379 in the ECO.

Sign-off
--------

.. code-block:: text

   PASS  slack        39 of 39 items passed
   FAIL  clocks       13 of 16 items passed
         fail port_skew/func/slow_1p08V_125C/clk: 0.65559 ns (at most 0.5),
              u_input.valid_q$_DFF_PN0_/CLK at 5.711, mean 5.056; 1 of 73 port registers over
         fail slew/func/typ_1p20V_25C: 175.24 ps (at most 150),
              u_delay_line/input_index[12]$_DFF_PN0_/CLK; 8 of 10093 pins over
   PASS  lock design size placement bench structure antenna grid parasitics electrical
         coverage corners macros crossings equiv mutants exceptions constrained sdc gatesim
         power routing ir

Cause and fix
-------------

The input port's valid flop has no gate, so the tree builder put it on the branch of the
ungated registers, which it balanced against the whole tree with a delay chain, while the
72 data flops of the same port sit behind their gate on another branch. The flop came out
0.66 ns after the port's mean. The ECO now moves any of the 73 capture registers that is more
than 0.3 ns late up its own clock path, to the net whose arrival is nearest the mean. In a
trial of the fixed ECO on this database, ``u_input.valid_q`` went from 6.00 to 5.21 ns
against a mean of 5.14 ns, by the ECO's own timing on sign-off's extraction, which reads the
arrivals a little later than sign-off's clock check.

Seven of the eight slow clock pins are ``u_delay_line`` flops, which hang on one buf_8 leaf
that the ECO had already upsized from buf_4, with an antenna diode on the same net, and saw
277 ps at the slow corner. The ECO's upsizing was one step only. It now upsizes a second
time where the first was not enough, and splits a net that is still slow behind buf_16 into
two halves with a buf_8 each.

The fix went into commits 43dca6c, f14fd40 and 07cb525, and ``make signoff`` ran again in the
same checkout as r13.
