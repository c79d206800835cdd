r11 Clock domains, judged at the tree stage
===========================================

Commits b24b72d (breakdown of r10), 26a8244 (the change) and 518809d (the tree stage's fix).
This run broke r10's power down by unit and by clock-tree level, found the cause of the two
failing ratios, and judged the changes at the clock-tree stage before anything was routed.

Breakdown of r10
----------------

``scripts/power.sh`` on r10's final netlist with sign-off's typical extraction and r10's
gate-level activity, standard cells only, in mW. A clock cell's level counts the gates above
it, and a cell above the first gate runs whenever ``clk`` runs.

.. code-block:: text

   class                                                   cells  sustained   idle  partial
   clock buffers, above the first gate                        77      1.082  1.082    1.082
   clock buffers, above ungated registers and SRAMs only      78      1.099  1.099    1.099
   clock delay buffers, above the first gate                 105      1.311  1.311    1.311
   clock delay buffers, above ungated registers only          24      0.238  0.238    0.238
   clock gates, level 1                                      105      0.306  0.233    0.292
   clock buffers, between gate levels                        127      1.379  0.000    0.628
   clock delay buffers, between gate levels                   25      0.181  0.000    0.109
   clock gates, level 2                                      200      1.032  0.000    0.278
   clock buffers, below the last gate                       2906      8.063  0.589    3.280
   clock dummy loads                                         935      0.067  0.004    0.029
   u_correlator lags, channel 0                            24703      7.459  0.010    2.815
   u_correlator lags, channel 1                            25001      7.447  0.015    0.021
   u_fir                                                    6957      3.906  0.048    3.891
   u_beamformer                                             4737      2.132  0.703    2.074
   u_correlator replica FIFO and tags                       3575      0.716  0.201    0.413
   u_delay_line                                             2400      0.525  0.380    0.522
   top-level cells (port and repair buffers)                1029      0.388  0.623    0.502
   u_lhcp, u_rhcp                                           2943      0.550  0.293    0.392
   u_direct, u_nco, u_dump, u_regs, u_bridge,                       1.550  0.496    1.032
   u_correlator outside the lags
   total                                                           39.433  7.348   20.298

Cause
-----

Of the 7.35 mW of idle power, 3.96 mW is the tree above the first gates and the gates
themselves. All gates except the lags' hung on the root clock, so that tree reached about
100 gates, the 111 ungated ``clk`` flops and six SRAMs all over the die, with buf_8 only. The tree
builder then balanced every shallow branch against the deepest one, which runs from the
root through a channel gate, a tree over the channel's lags, a lag gate and the lag's own
tree, up to 29 buffer levels in all. It did so with 129 buf_8 delay buffers, most of them in
chains ahead of single gates (16 ahead of the gate of the FIR's symmetric pre-adders). The
r10 record had put the 1.55 mW of delay buffers ahead of the ungated flops alone, and the
breakdown shows that only 24 of them are. Of the 2.8 mW outside the tree, 0.70 mW is the
beamformer's multipliers, which saw
every input sample with the replica path off, because the input data register feeds them
straight, and 0.29 mW the two reflected normalizers for the same reason. The rest is the
delay line, NCO and replica FIFO, which run in idle, the dump writer and the input port.

Change
------

* Replica, LHCP and RHCP domain gates on the root clock, each open for its trigger and the
  31 cycles after it. The LHCP and RHCP domain gates replace the channels' own gates.
* Four lag-group gates under each channel, enabled by the union of their lags' enables.
* Operands of a path that is off held at zero by its active or committed setting. The
  beamformer keeps its weights on its multipliers and swaps the samples between beats.
* Tree of buf_4, and the delay buffers inside a balancing chain resized to buf_1.

Tree-stage estimates
--------------------

``scripts/tree_power.tcl`` on each database after the tree: every clock cell switches with
the open fraction of the nearest gate above it, taken from r10's gate-level runs, with
placement parasitics at the typical corner. On r10's own tree it reads 88% of the
gate-level figures, so these are estimates for comparing trees, in mW.

=====================================================  =========  =====  =======
Tree                                                   sustained  idle   partial
=====================================================  =========  =====  =======
r10 (buf_8, gates on the root clock)                   12.32      4.01   7.28
r10 with chains resized to buf_1                       11.54      3.26   6.51
Domain gates, buf_8                                    14.21      3.40   8.07
Domain gates, buf_4                                    8.71       2.06   4.98
Committed: domains, lag groups, buf_4, static weights  7.96       1.96   4.26
=====================================================  =========  =====  =======

Domain gates alone made the tree larger. The tree builder padded the shallow domains and the
root-clock units against the deeper lag branch with 532 delay buffers (255 in r10), and the
gated trees grew, so sustained and partial rose. The buf_4 tree took 40% off every workload,
with setup at +0.07 ns after the tree's repair against -0.06 ns with buf_8. A delay-buffer
derate of 0 in the tree builder changed nothing (532 delay buffers either way).

Added to r10's gate-level power of everything outside the tree, the buf_4 tree gave about
12% idle and 50% partial, so the partial ratio still had no margin. The beamformer's static
weights and the lag groups were added for that. With them the committed tree is the last row
(the lag groups' open fractions are the channel gate's for active groups and zero for the
others), and the same sum gives about 12% idle and 49% partial. A first ``make signoff`` of
commit 26a8244 from a clean clone, given no run number, stopped in the tree stage, because
``insert_buffer`` found the parasitics out of date after the chain resize (EST-0104). The
resize is now followed by ``estimate_parasitics``, and the committed tree above comes from that fixed step on the same
placement, with setup at +0.05 ns and hold at 0.00 ns after the tree's repair.

Gate-level estimate at the tree stage
-------------------------------------

``scripts/power.sh`` on the netlist of the committed tree, with placement parasitics written
by ``estimate_parasitics -spef_file`` and new gate-level runs of the three workloads.

.. code-block:: text

   workload     std cells (mW)   SRAMs (mW)  annotated  bench
   sustained            35.422        0.108     100.0%  PASS
   idle                  4.375        0.002     100.0%  PASS
   partial              17.244        0.101     100.0%  PASS
   idle/full 12.4% (at most 15%), partial/full 48.7% (at most 50%)

Both ratios are met before routing, idle with 2.6 points of margin and partial with 1.3,
short of the 3 points that the aim of 47% at the tree stage would have left for routing. The tree above the first gates is
now 2.2 mW in every workload, against 4.0 mW in r10, and the beamformer's static weights
saved only 0.1 mW of its 2.1 mW. The route went ahead on this tree, since no remaining change
was judged to reach 47% without another pass of the RTL (the FIR, 3.9 mW, and the always-on
tree to the SRAMs and the 111 ungated flops, 0.8 mW, are the largest shared items left). This
run reached no routing and no sign-off. Run r12 routed the change and ran sign-off, which
stopped at the clock checks.

