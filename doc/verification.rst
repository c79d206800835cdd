Verification
============

The testbench ``tb/cre_tb.sv`` drives the ports of ``cre`` from a case folder under
``tests/cases`` and checks every dump word that the host reads against the bit-exact model.
It was written from the specification and the interface description, without the RTL. The
cases come from ``model/generate.py``, which runs the model ``model/cre_model.py`` on
generated stimulus. ``tests/model_selftest.py`` checks the model's arithmetic against
hand-computed values, so the model is not only checked against itself.

Besides the dumps, the bench checks the APB protocol (a wait state on every transfer, outputs
from flops, zero read data on errors), the reset rules of the specification, ``irq`` and the
register reset values.

Runs
----

All runs go through ``signoff run signoff/cre.toml --only bench`` with the clock at 8.695 ns.

==================  ===================================================================
Run                 What it covers
==================  ===================================================================
``sustained``       Sustained load, both channels with every lag, one sample every two
                    cycles. Prints ``FIGURE cycles_per_sample``
``idle``            Stream arriving, both channels off
``partial``         LHCP alone with 12 lags
``resets``          Core, APB and both resets at 160 ns in mid-traffic, an access at once
                    after each, reset values and reprogramming
``apb_errors``      Unmapped and read-only addresses (every address one bit from a mapped
                    one), range limits, release without a bank, commit while armed,
                    pending writes while armed, host bank reads
``overflow``        Shortest dumps while the host holds its bank, drops, ``DROPS`` and
                    ``ERRORS``
``settings``        Delay, Doppler, dump length, lag count and channel changes at
                    boundaries, a channel disabled at a boundary, lags and channels
                    re-enabled, a commit taken while both channels are off
``commit_race``     A commit racing its decision sample, either outcome checked in full
``rate``            Random gaps and samples faster than one every two cycles, adaptive gain
                    on all three normalizers, RHCP with an odd lag count
``delay_limits``    Delays of 32 and 8,160 across the delay-line wrap, a fast Doppler word
``reset_phases``    No case file. Each reset at 80 offsets through a transfer from a random
                    start state, register read-back, and the first sample accepted after
                    ``rst_n`` rises
``write_race``      No case file. Every ``WEIGHT_k`` and ``COEF_i`` written against the
                    stream at both clk phases of a sample, each replica sample read back
                    through a dump and checked against the old and new settings, and each
                    gain written across a block start with AGC on, in a steady stream and
                    after a pause, read back over APB
==================  ===================================================================

The ``write_race`` run has known gaps. Each weight and coefficient is swept at two offsets
against the stream, in a steady stream only, with one non-zero weight or coefficient at a time
and only the values +511 and -511. The gain sweeps read the gain back over APB and do not
check the dumps, set one normalizer's AGC bit at a time, and use six block starts around the
point where the frozen RTL lost the write, so an RTL that moves that point by two cycles or
more fails the run's own crossing check rather than passing unchecked. The run assumes that
settings written while the stream pauses apply before it resumes and that a weight or
coefficient write shows within 31 samples, which the specification does not bound. Its stimulus
comes from one seed. Sign-off's gate-level check runs it on the synthesized and the final
netlist (run r32).

Coverage and mutants
--------------------

Coverage and mutants run in CI. On the RTL of release 1.2 they reach 98.5% of lines and
97.2% of branches, and catch 29 of 30 mutants over all modules and 17 of 20 in control logic,
in the sign-off run r32. No mutant is caught first by ``write_race``. Four mutants survive.
For the first three we found no test at the ports that can tell them from the design:

* The tap of a lag never reset. Its value is never used, because at the first dump after a
  core reset every lag counts as inactive in the previous dump, so the tap is overwritten or its output
  replaced by zero before any product uses it.
* ``writing`` stuck at 0 in the writer's room test. A dump lasts at least ``2 LAGS + 2``
  cycles and takes ``2 LAGS + 1`` to write, so the writer is never busy when a dump ends.
* The release-in-the-capture-cycle term of the room test stuck at 0. It changes only a
  release that lands in the very cycle a dump ends with the writer's bank full, where the
  interface description allows either outcome.
* Bit 2 of the LHCP domain gate's open-cycle count stuck at 1 in its decrement. The count
  then never reaches zero and the domain gate never closes, which costs power and changes no
  result. The bench may not look inside the design and the mutant run sees only a flattened
  netlist, so ``scripts/domain_check.sh`` checks the domain clocks instead. It runs the bench
  on the RTL inside a wrapper that watches the three domain clocks, and it failed this mutant
  in three of its four cases. The mutant still survives in sign-off's mutant run.

Netlist and layout checks
-------------------------

The project's own scripts cover the targets that ``signoff`` does not measure. Each one fails
when a tool, file or report section is missing, and each was seen to fail once on a bad input
(the last column).

.. list-table::
   :header-rows: 1
   :widths: 25 45 30

   * - Script
     - What it checks
     - Seen to fail on
   * - ``scripts/scan_shift.sh``
     - A shift through every chain of a placed or routed database, in Verilator, against the
       chain lengths of the stitching report
     - Chain lengths 1425 and 1428 for chains 0 and 1 (58 mismatches)
   * - ``scripts/gated_flops.tcl``
     - Share of flops behind a clock gate, at least 90%
     - Every clock gate rewritten as a buffer (0 of 10,078)
   * - ``scripts/reflected_stages.tcl``
     - Register stages from ``smp_data[71:48]`` to every accumulator flop, exactly six
     - One broadcast register bypassed (176 accumulators at 5 stages)
   * - ``scripts/xcheck.sh``
     - Four-state Icarus run: no control output unknown after reset, and a known ID read
     - No reset (``pready`` unknown), ``irq`` undriven
   * - ``scripts/power.sh``
     - Standard-cell power of the three workloads and both ratios, from gate-level activity,
       with a breakdown by unit and clock-tree level
     - The idle activity of r10 with the design instance renamed (``POWER_ACTIVITY_DIR``), and
       r14's hierarchical synthesized netlist
   * - ``scripts/domain_check.sh``
     - No edge on a domain clock from 32 cycles after its last trigger, capture or drain, and
       every domain that opened stood still at some point (RTL, cases ``idle``, ``partial``,
       ``settings``, ``sustained``)
     - The surviving open-cycle count mutant written into a copy of the RTL
   * - ``scripts/lag_toggles.tcl``
     - No toggle in the multiplier cone of a disabled lag, in the ``partial`` activity
     - The partial workload of the r03 netlist (two inverters ahead of the isolation)
   * - ``scripts/current_density.py``
     - Supply grid currents of sign-off's IR run against the kit's DC limits
     - One current scaled by 1,000
   * - ``scripts/check_abstract.tcl``
     - The LEF abstract against the layout: pins, keep-out and TopMetal2 free of obstructions,
       notched outline, and each pin's gate and diffusion area against the cells on its net
     - A Metal3 rectangle added in the keep-out, a pin moved by 2 um, a pin removed, a gate
       area changed, a diffusion area removed, a pin's antenna layer changed
   * - ``scripts/check_timing_model.tcl``
     - The Liberty models against flat timing of the same layout, 56 figures within 1 ps
     - One setup arc moved by 50 ps, a model written with the SDC's driving cell
   * - ``scripts/pin_table.py``
     - Writes the integration notes' pin table, and stops on a database without pins or
       with a pin that has no shape
     - A pin with its shape removed, every pin removed, a file that is no database
   * - ``scripts/pin_check.sh``
     - The final layout's pin table against the integration notes' table, byte for byte, which
       holds every signal pin at its position of release 1.0
     - r20's layout (116 pins moved, run record r21)
   * - ``flow/clock_drivers.tcl``
     - A stop in the tree stage and the ECO: no moved SRAM, port-register or gate clock pin is
       driven by a buf_1 or a delay-chain cell
     - r18's tree-stage database (three SRAM clock pins, run record r21)
   * - ``flow/check_floorplan.tcl``
     - Utilization, keep-out, pin sides, macro orientation, routing layers
     - A sample pin moved to the north edge, a utilization target of 40%

The scan shift check compares chain lengths and the shifted data, not the order of flops in
the stitching report. ``scripts/power.sh`` reads only a flat netlist. On the hierarchical
netlist that synthesis writes only top-level nets got activity, and it reported wrong figures
without failing (37.69 mW sustained and a partial ratio of 95.7% on one synthesized netlist),
so it now stops on a netlist with more than one module (run record r21), and synthesized
netlists are flattened with Yosys before their power is read. The SDC sets no clock-path transition limit, so the project has no
clock-slew script of its own. Sign-off holds every clock pin to 150 ps at the typical corner.
