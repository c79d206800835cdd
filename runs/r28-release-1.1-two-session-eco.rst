r28 Clean run of release 1.1 with the two-session ECO, stopped in its second session
=====================================================================================

``make signoff`` from a clean checkout of commit 857d380, with ``build/`` linked to an empty
folder. The flow up to the ECO is that of r22: the final database of the routed block came
out byte for byte as r22's (md5). The run stopped in the ECO's second session, whose detailed
router refused the wires that the first session had written, so nothing was signed off.

ECO, first session
------------------

The first session upsized clock buffers by hierarchical name as well and left the SRAM clock
pins out, then repaired as before:

.. code-block:: text

   [INFO FLW-0714] 0 clock pins of port registers and their gates moved towards the mean arrival of 4.753 ns
   [INFO FLW-0705] ECO: 21 drivers over 1.5 ns buffered
   [INFO RSZ-0032] Inserted 185 hold buffers.
   [INFO FLW-0702] ECO: 1112 nets to route again
   == after ECO, extracted
   worst slow max slack 0.196 ns at u_beamformer/element_sum[31]$_DFF_PN0_/D
   worst slow min slack -0.222 ns at u_delay_line/read_issued[1]$_DFF_PN0_/D
   worst fast min slack -0.063 ns at u_delay_line/read_issued[0]$_DFF_PN0_/D

These figures come from the ECO's own extraction, scaled as sign-off scales it. On r22's block
the same reading gave exactly sign-off's figures (run record r22). Setup was +0.196 ns against
r22's +0.024 ns. The path that limited r22, from ``u_direct/out_q[1]``, ran through a hold
delay cell (``dlygate4sd3_1``) that r22's ECO had put at the driver of a 0.13 pF net, where it
took 1.5 ns. The hold repair checks setup against its own setup margin, which was 0, and saw
the new net without its route. Hold still failed on the delay line's ``read_issued`` flops,
as in r22.

ECO, second session
-------------------

The second session read that result again, upsized the two clock buffers still over 200 ps,
repaired setup by sizing and pin swaps from +0.196 to +0.260 ns (``element_sum[31]``, whose
launch clock comes late on the ungated registers' branch) and hold to its 0.10 ns margin with
69 buffers, all before routing. Its detailed routing then stopped:

.. code-block:: text

   [INFO FLW-0702] ECO: 840 nets to route again
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(26.53, 1309.91) end=(26.4, 1309.98), layer Metal2 on net u_delay_line/bank_data\[32\]
   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(145.44, 0.42) end=(144.96, 0.84), layer Metal3 on net pslverr
   ...
   Error: eco_routed.tcl, 38 DRT-1010

The 24 wires it refused end at off-grid pins, the SRAM pins at y = 133.77 and 1309.91 um and
the south-edge ports, where the first session's router had joined the pin with a short
diagonal segment. Read back from the database in a new session, such a segment is not
accepted. The trial of the second session on r22's final database (``6_final.odb`` after the
finishing step) had routed without this error, so the trials did not show it.

Trial in one session
--------------------

The second repair was then appended to the first session, with setup repaired by sizing and
pin swaps, and run on a copy of r28's routed block (8 threads). It upsized the same two clock
buffers, repaired setup to +0.255 ns and hold with 69 buffers, routed 837 nets to 0
violations in the same session, and read on its scaled extraction:

.. code-block:: text

   == after the second repair, extracted
   worst slow max slack 0.206 ns at u_beamformer/element_sum[31]$_DFF_PN0_/D
   worst slow min slack 0.159 ns at u_delay_line/fetch_valid$_DFF_PN0_/D
   worst fast min slack 0.079 ns at u_regs/active_rhcp_lags[4]$_DFF_PN0_/D

That ECO is the one now committed (``flow/eco.tcl``, one session). Setup stays under the
0.30 ns aim, because ``element_sum[31]`` is launched from ``u_regs/active_rhcp_on`` late on
the ungated registers' branch and sizing alone cannot buy more. A trial that gave the first
repair's hold step a setup margin of 0.35 ns inserted the same 185 buffers and read the same
figures, so that margin alone does not move setup.

Not checked
-----------

No sign-off, project check or view ran on r28 or on the trial. The trial's figures come from
the ECO's own extraction, scaled as sign-off scales it, which matched sign-off exactly on r22.
