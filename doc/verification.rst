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
``workload``        Sustained load, both channels with every lag, one sample every two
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
==================  ===================================================================

Coverage and mutants
--------------------

Coverage and mutants run in CI. The last run reached 98.2% of lines and 96.8% of branches,
and caught 29 of 30 mutants over all modules and 18 of 20 in control logic. Three mutants
survive, and we found no test at the ports that can tell them from the design:

* The tap of a lag never reset. Its value is never used: at the first dump after a core reset
  every lag counts as inactive in the previous dump, so the tap is overwritten or its output
  replaced by zero before any product uses it.
* ``writing`` stuck at 0 in the writer's room test. A dump lasts at least ``2 LAGS + 2``
  cycles and takes ``2 LAGS + 1`` to write, so the writer is never busy when a dump ends.
* The release-in-the-capture-cycle term of the room test stuck at 0. It changes only a
  release that lands in the very cycle a dump ends with the writer's bank full, where the
  interface description allows either outcome.
