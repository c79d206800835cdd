r29 Release run of release 1.1 with the one-session ECO, stopped at sign-off's routing check
===========================================================================================

``make signoff`` from a clean checkout of commit e69edfe, cloned beside the locked limits so
that sign-off's lock check runs, with ``build/`` linked to an empty folder and the Makefile's
eight layout threads. Commit e69edfe is badce49 (the one-session ECO) with ``signoff/pending``
emptied and the README's status changed; no build input differs from badce49.

Readings were taken from the run's databases while it ran; none was patched into its folder.
Sign-off failed its routing check, because the ECO's own extraction had dropped the router's
patches from every wire, and the run was stopped; the fix is in commit 66b82e8, whose release
run is r30.

Tree stage
----------

The placed database (``3_place.odb``) and the tree-stage database (``4_cts.odb``) came out
byte for byte equal to r22's and r28's (md5). The tree stage's log matches r22's line for line
but for the checkout's path:

.. code-block:: text

   [INFO CTS-0036]  inserted 477 delay buffers
   Delay chain buffers resized to buf_1: 344
   [INFO FLW-0713] u_input.valid_q$_DFF_PN0_ CLK moved behind a buffer on clknet_1_0_2_clk_regs
   [INFO FLW-0714] 1 clock pins of port registers and their gates moved towards the mean arrival of 5.124 ns
   [INFO FLW-0706] SRAM clock target 3.880 ns, 1.500 ns before the mean of 10009 registers
   [INFO FLW-0707] SRAM clocks on buffers of their own: 6, chain buffers removed: 18
     u_delay_line/g_bank\[0\].u_sram/u_macro A_CLK 3.819 ns
     u_delay_line/g_bank\[1\].u_sram/u_macro A_CLK 3.699 ns
     u_delay_line/g_bank\[2\].u_sram/u_macro A_CLK 3.819 ns
     u_delay_line/g_bank\[3\].u_sram/u_macro A_CLK 3.699 ns
     u_dump/u_sram\[0\].u_bank/u_macro A_CLK 3.836 ns
     u_dump/u_sram\[1\].u_bank/u_macro A_CLK 3.776 ns
   [INFO FLW-0703] Clock nets over fanout 8: 2 buffers added
   [INFO FLW-0712] Clock pin drivers: 7 moved clock pins on drivers of their own
   [INFO RSZ-0032] Inserted 321 hold buffers.

The clock-driver stop passed: none of the six SRAM clock pins or the seven moved clock pins
hangs on a buf_1 or a delay-chain cell. The SRAM clock taps lie 0.044 to 0.181 ns ahead of
their 3.880 ns target, as in r22.

Global route and routed block
-----------------------------

The global-route step's log equals r22's line for line but for its run time (44 s in r22,
50 s here): 262 buffers and 31 hold buffers inserted, setup left at the same misses
(RSZ-0062), 54 and 1 diodes. Its database differs from r22's and from r28's (md5), as r22's
and r28's differed from each other, although the routed database that follows it came out the
same in all three: the stage database carries something that does not repeat, which no later
step reads. Detailed routing ended with 0 violations in 22 min 24 s.

The routed database (``5_route.odb``) and the final database of the routed block
(``6_final.odb``) are byte for byte r22's and r28's (md5 ``ff2cf9fe...`` and ``b2ac7d33...``),
so the ECO starts from the block that the one-session trial of run record r28 used.

ECO
---

The ECO (``flow/eco.tcl``, one session) read exactly the figures of the trial on r28's block
(run record r28), and its database (``eco/6_1_fill.odb``) equals the trial's byte for byte
(md5 ``a68fc2d9...``):

.. code-block:: text

   [INFO FLW-0704] ECO: 23 clock buffers upsized for sink slew
   [INFO FLW-0708] ECO: 4 buffers added behind slow clock nets
   [INFO FLW-0712] Clock pin drivers: 6 moved clock pins on drivers of their own
   [INFO FLW-0705] ECO: 21 drivers over 1.5 ns buffered
   [INFO RSZ-0032] Inserted 185 hold buffers.
   [INFO FLW-0702] ECO: 1112 nets to route again
   [INFO FLW-0715] ECO: 2 clock buffers upsized for sink slew on the routed result
   [INFO RSZ-0032] Inserted 69 hold buffers.
   [INFO FLW-0702] ECO: 837 nets to route again
   [INFO DRT-0199]   Number of violations = 0.

   == routed, extracted
   worst slow max slack -2.457 ns at u_delay_line/g_bank[0].u_sram/u_macro/A_MEN
   worst slow min slack -0.194 ns at u_nco/rotated_q[6]$_DFF_PN0_/D
   worst fast min slack -0.061 ns at u_nco/rotated_q[6]$_DFF_PN0_/D
   == after ECO, extracted
   worst slow max slack 0.196 ns at u_beamformer/element_sum[31]$_DFF_PN0_/D
   worst slow min slack -0.222 ns at u_delay_line/read_issued[1]$_DFF_PN0_/D
   worst fast min slack -0.063 ns at u_delay_line/read_issued[0]$_DFF_PN0_/D
   == after the second repair, extracted
   worst slow max slack 0.206 ns at u_beamformer/element_sum[31]$_DFF_PN0_/D
   worst slow min slack 0.159 ns at u_delay_line/fetch_valid$_DFF_PN0_/D
   worst fast min slack 0.079 ns at u_regs/active_rhcp_lags[4]$_DFF_PN0_/D

Both repairs match the trial: +0.196 ns and -0.222 / -0.063 ns after the first, +0.206 ns and
+0.159 / +0.079 ns after the second. The antenna check after the ECO's routing found no
violation.

Sign-off, and the fault that stopped the run
--------------------------------------------

Sign-off (``signoff run signoff/cre.toml --record``, inside ``make signoff``) passed every
item that it reached but routing. The run was stopped during sign-off's DRC, before
the summary, the project checks and the views:

.. code-block:: text

   PASS  lock         3 of 3 items passed
   PASS  electrical   19 of 19 items passed
   PASS  slack        39 of 39 items passed
   PASS  clocks       16 of 16 items passed
   PASS  lvs          11 of 11 items passed
   ...
   FAIL  routing      5 of 9 items passed, 497 s
         fail rules/Metal_Spacing/Metal2: 10 in .../routing/violations.txt: u_correlator/g_channel[1].g_lag[20].u_lag/_0360_ at 1235.517 931.793 um, ...
         fail rules/Min_Area/Metal2: 16899 in .../routing/violations.txt: _000_ at 279.360 443.100 um, ...
         fail rules/Min_Area/Metal3: 1709 in .../routing/violations.txt: ...
         fail rules/Min_Area/Metal4: 506 in .../routing/violations.txt: ...
         note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

The items that passed before the stop, with the worst slack of each mode and corner as
sign-off's timing data (``sta.tsv`` of each mode and corner) gives it:

==========  ===========  ===========  ===========  ===========  ===========  ===========
Mode        Setup slow   Setup typ.   Setup fast   Hold slow    Hold typ.    Hold fast
==========  ===========  ===========  ===========  ===========  ===========  ===========
``func``    +0.206       +3.403       +3.882       +0.141       +0.132       +0.079
``shift``   +0.478       +3.754       +5.546       +0.141       +0.132       +0.079
==========  ===========  ===========  ===========  ===========  ===========  ===========

The ``func`` setup path at the slow corner is ``u_regs/active_rhcp_on`` to
``u_beamformer/element_sum[31]``, as in the ECO. The worst register clock-pin slew in the same
data is 133.8 ps at the typical corner (``u_delay_line/input_index[6]``, limit 150), and the
SRAM clock edge 0.328 ns slow, 0.236 ns typical and 0.188 ns fast (``g_bank[3]``; limits 0.595,
0.476 and 0.38), slower than r22's 0.235 / 0.184 / 0.150 ns because the ECO no longer upsizes
the SRAM clock buffers (commit f58539a). Sign-off wrote no summary, so the port-register figures
of the clocks item were not read.

Cause. The one-session ECO extracts its routed result in its own session
(``extract_and_report``) before the second repair and again after it, and writes the database
after both. OpenRCX's extraction drops the detailed router's patches from every wire it reads.
A count of the patch shapes (``dbWireDecoder`` rectangles) on copies of the databases:

=====================================================  ==============  ===============
Database                                               Nets patched    Patches
=====================================================  ==============  ===============
r29 routed block (``base/6_final.odb``)                56,880          136,020
r29 ECO result (``eco/6_final.odb``)                   0               0
r22 ECO result, which wrote before it extracted        57,005          136,208
=====================================================  ==============  ===============

The trial on r28's block in run record r28 ran the same ECO but no sign-off, so the fault was
first seen here. The ten Metal2 spacing misses lie in two correlator lags and were routed
against the same patch-less wires.

Fix. The ECO extracts in a session of its own: ``extract_and_report`` writes a copy of the
database, runs ``flow/eco_extract.tcl`` in a new OpenROAD process on it (extraction and SPEF,
17 s on r29's ECO result), and reads the SPEF back, scaled as before. The ECO's own session
keeps the router's wires as they are. The same extraction script on r29's ECO database wrote
the SPEF of the in-session extraction again, apart from its date and the name map's filler
cells.

Trial of the fix. Before its own run, commit 66b82e8's ECO ran on a copy of r29's routed block
(``base/6_final.odb`` and the ECO's inputs copied into a build folder of its own, the ECO, the
flow's final report and GDS at eight threads). It read the three ECO figures above to the
picosecond, and its result keeps the router's patches (136,111 on 57,077 nets). Sign-off on
that result, run item by item with an output folder of its own:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 273 s
   PASS  electrical   19 of 19 items passed, 145 s
   PASS  slack        39 of 39 items passed, 145 s
   PASS  clocks       16 of 16 items passed, 251 s
   figures: period_ns=8.695 setup_slack_ns=0.20631 hold_slack_ns=0.078718

Run r30 is ``make signoff`` of commit 66b82e8 from a clean checkout.

Setup margin: the launch clock of ``u_regs/active_rhcp_on`` (analysis)
--------------------------------------------------------------------

This section is analysis for the next change; nothing in it changed this run. The figures come
from ``scripts/launch_skew.tcl`` (slow corner, one corner loaded, the flow platform's Liberty
as sign-off reads it), run on copies of the databases in a build folder of their own at four
threads. On r22's ECO result with sign-off's slow extraction it gave sign-off's setup slack to
the picosecond (+0.024 ns at ``u_direct/power_low``), which is how the script was checked.

Where the register sits. ``u_regs/active_rhcp_on`` is not on the ungated registers' branch,
as the records of r22 and r28 said: it is one of the 39 registers behind the settings gate
``u_regs/u_active_gate``. Its clock runs from the root through a chain of 21 delay buffers
(``delaybuf_418`` to ``delaybuf_438``, the first 20 resized to buf_1), two chains of two more,
a leaf buffer and one more delay buffer into the gate, and two buffer levels below it: 25
delay buffers in all, 2.5 ns of the 5.3 ns (r22's sign-off database, whose tree is r29's). The
capturing registers ``u_beamformer/element_sum[*]`` sit behind the replica gate and, below it,
the beamformer's product gate, after a chain of 11 delay buffers and one more.

Arrival against the mean of all clk registers (slow corner):

.. list-table::
   :header-rows: 1

   * - Stage (database, parasitics)
     - Mean
     - ``active_rhcp_on``
     - ``element_sum[31]``
     - Launch minus capture
   * - After the tree builder, legalized (replay of r29's placement, placement estimates)
     - 5.555 ns
     - +0.637
     - -0.343
     - 0.980
   * - After the delay chains went to buf_1 (same replay)
     - 5.380 ns
     - +0.227
     - -0.513
     - 0.740
   * - Tree stage, r29 ``4_cts.odb`` (placement estimates)
     - 5.387 ns
     - +0.247
     - -0.522
     - 0.769
   * - Final layout, r29 ``eco/6_final.odb`` (sign-off's slow extraction)
     - 4.993 ns
     - +0.345
     - -0.484
     - 0.829
   * - Release 1.0, r14 sign-off
     - 5.309 ns
     - +0.088
     - +0.163
     - -0.076

Why the tree builds it late. The skew is there as soon as the tree builder has run: replaying
the builder on r29's placement with the flow's settings (``clock_tree_synthesis`` with the
same arguments, legalization, placement estimates) put the module means of the clk registers
between -0.332 ns (``u_fir``) and +0.470 ns (``u_regs``), with ``u_beamformer`` at -0.283 ns.
The builder balances gated branches by its own estimate of each branch's insertion delay, and
on this netlist that estimate leaves the settings gate's branch about 1 ns later than the
beamformer's product branch. The flow's later steps do not remove it: the buf_1 resizing of the
chains takes 0.24 ns off, routing and the ECO give 0.06 back. In 1.0 the same two registers
were clocked within 0.08 ns of each other, with capture the later, so the path had +0.588 ns and
did not limit.

Which other paths from ``u_regs`` lose the same way. At the tree stage 52 endpoints under
0.8 ns start in ``u_regs``: the beamformer sums from ``active_rhcp_on`` (skew +0.76 to
+0.78 ns), the direct path's products from ``agc_enable[0]`` (+0.69 ns) and the RHCP path's
from ``agc_enable[2]`` (+0.37 ns), and clock-gate enables (``armed`` to ``u_lhcp_gate``, +0.103
ns), whose skew of 3 to 4 ns is that of any gate enable high in the tree. After routing and the
ECO only the beamformer sums are left under 0.8 ns: 22 endpoints, all from
``active_rhcp_on``, from +0.206 ns. The six ungated registers of ``u_regs`` are +0.57 ns late
on average, and the 484 gated ones +0.13 ns.

What a change at the cause would be worth. With the ``u_regs`` registers clocked at the mean
arrival and everything else unchanged, the worst setup slack of r29's final layout, on sign-off's
slow extraction, would be that
of the next path, +0.478 ns (``u_bridge/host_address[8]`` to ``g_domain[1].count[1]``), so the
aim of +0.30 ns would be met with 0.18 ns to spare; the beamformer sums themselves would read
+0.551 ns. Two changes would do it:

- In the tree: move the clock pin of ``u_regs/u_active_gate`` up its own branch to the net
  whose arrival is nearest the gate's target, as ``flow/port_clocks.tcl`` already does for the
  port registers, before the tree stage's hold repair. The 39 registers behind the gate then
  launch about 0.34 ns earlier at the slow corner (an estimate of about 0.14 ns at the fast
  corner, scaled by the mean latencies). Their worst hold slack at the fast corner is +0.156 ns
  (to ``u_regs/ended_rhcp_lags[3]``, on the ECO's fast extraction of the same database, read
  by a query of its own, not by a committed script), so a few hold buffers at most would follow.
- In the RTL: a register stage for the operand-isolation flag in the beamformer, clocked on the
  beamformer's branch. The flag is then set one clock cycle later than now, so the flag's
  definition (set for every sample that a path takes, a boundary sample included) must be kept
  by setting it a cycle earlier, and the testbench must check the one-cycle-later flag against
  the sample stream at a commit and at a boundary.

The first touches only the flow and keeps the RTL and its verification as they are; it is the
one to try first.
