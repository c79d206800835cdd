Bantry-CRE specification
========================

Bantry-CRE is the clean-replica correlation engine of an airborne GNSS-reflectometry
receiver. It takes one 72-bit sample stream from the ADC interface, forms a replica of the
direct signal from four up-looking elements, filters and normalizes it, and delays it by a
programmable number of samples. The delayed replica is rotated by a differential-Doppler NCO
and cross-correlated with the two nadir channels, LHCP and RHCP, over ``LAGS`` lags each.
Dumps of the lag sums go to a ping-pong buffer that the host reads over APB on its own clock.

The block is one flat IHP SG13G2 hard macro named ``cre``. The core clock ``clk`` runs at
115 MHz and the APB clock ``pclk`` at 50 MHz, asynchronous to each other. Samples arrive at
most once every two ``clk`` cycles (57.5 Msps).

The planned size is ``LAGS = 32``. The lag count per channel is a parameter of the RTL
(16 to 32), and every figure below that depends on it is written in terms of ``LAGS``.

The outline is fixed for ``LAGS = 32`` (see Floorplan).

Data flow
---------

.. code-block:: text

   smp_data ──R1──┬── beamformer ── FIR ── direct normalizer ── delay line ── NCO ── FIFO ──┐
                  │                                                                          │
                  ├── LHCP normalizer (R2, R3) ── R4 ── lags 0..LAGS-1 (R5, R6) ◄── taps ◄───┤
                  └── RHCP normalizer (R2, R3) ── R4 ── lags 0..LAGS-1 (R5, R6) ◄── taps ◄───┘
                                                                  │
                                                      shadows ── dump writer ── bank 0 / bank 1 ── APB

Every sample that the input port accepts gets an index ``n``, counted from 0 for the first
sample accepted after the core reset. All alignment in the block is by sample index, never by
cycle, so gaps in the stream change no result.

Sample format
-------------

``smp_data`` carries six complex fields of 6-bit two's-complement I and Q.

========  ==========  ==========
Field     I bits      Q bits
========  ==========  ==========
``x0``    5:0         11:6
``x1``    17:12       23:18
``x2``    29:24       35:30
``x3``    41:36       47:42
LHCP      53:48       59:54
RHCP      65:60       71:66
========  ==========  ==========

A sample is offered when ``smp_valid`` is high at a rising edge of ``clk``. The input port
accepts it unless the port accepted a sample in the previous cycle. A sample offered in the
cycle right after an accepted one is dropped, gets no index, and sets ``ERRORS.rate``. For
example, ``smp_valid`` high in three consecutive cycles accepts the first and third samples.

Arithmetic conventions
----------------------

All values are two's complement unless the text says unsigned. ``floor`` is the arithmetic
shift right. ``sat(lo, hi, v)`` clips ``v`` to the range from ``lo`` to ``hi``. Rounding is
always half up, written as ``floor((v + 2^(s-1)) / 2^s)`` for a shift by ``s`` bits. Complex
values are written ``a + jb``, with I as the real part.

Replica path
------------

Beamformer
~~~~~~~~~~

Each element ``k`` (0 to 3) has a complex weight ``w_k`` with 10-bit I and Q from register
``WEIGHT_k``. The beam sample is

.. code-block:: text

   s   = sum over k of x_k * w_k                      (complex product, 19 bits)
   b_I = sat(-128, 127, floor((s_I + 512) / 1024))
   b_Q = sat(-128, 127, floor((s_Q + 512) / 1024))

The beam keeps 8 bits. The replica ends at 4 bits, so wider beam samples would only cost
power in the filter, which runs on every sample while a channel is on.

FIR filter
~~~~~~~~~~

The filter has 16 taps with symmetric coefficients. ``COEF_0`` to ``COEF_7`` hold 10-bit
values ``c_0`` to ``c_7``, and tap ``i`` uses ``h_i = c_i`` for ``i`` below 8 and
``h_i = c_(15-i)`` above. I and Q are filtered alike.

.. code-block:: text

   u[m] = sum over i = 0..15 of h_i * b[m - i]
   f[m] = sat(-128, 127, floor((u[m] + 256) / 512))

The history ``b[m - i]`` holds the beam samples of the last 16 samples that the replica path
processed. It starts at zero after the core reset and is frozen while the replica path is off,
so after a pause the filter resumes with the samples from before the pause.

Direct normalizer
~~~~~~~~~~~~~~~~~

The direct normalizer scales the filter output by an unsigned 12-bit gain ``g`` and
requantizes it to the 4-bit replica sample ``r[m]``:

.. code-block:: text

   r_I[m] = sat(-8, 7, floor((f_I[m] * g + 512) / 1024))
   r_Q[m] = sat(-8, 7, floor((f_Q[m] * g + 512) / 1024))

Adaptive gain
~~~~~~~~~~~~~

Each of the three normalizers estimates its output power over blocks of 1,024 samples and
updates its gain. Blocks count the samples that the normalizer has processed since the core
reset, so block ``B`` holds its samples ``1024 B`` to ``1024 B + 1023``. The block power is

.. code-block:: text

   P(B) = sum over the block of (y_I^2 + y_Q^2)      (y is the normalizer's output)

Every sample of block ``B`` uses gain ``g(B)``. Blocks 0 and 1 use the register value. For
``B`` of 2 and above, when the normalizer's bit in ``AGC`` is set,

.. code-block:: text

   g(B) = max(1, g(B-1) - floor(g(B-1) / 16) - 1)      if P(B-2) > HIGH
   g(B) = min(4095, g(B-1) + floor(g(B-1) / 16) + 1)   if P(B-2) < LOW
   g(B) = g(B-1)                                        otherwise

and ``g(B) = g(B-1)`` when the bit is clear. The update into block ``B`` uses the AGC bit as
it stands when the first sample of block ``B`` reaches the normalizer, and an AGC write while
the normalizer runs takes effect at a sample that is not fixed. The update uses the power of
the block before last because the last sample of a block can arrive two cycles before the
first sample of the next, which is too short to sum the power and form a new gain.

===================  =======  ======
Normalizer           LOW      HIGH
===================  =======  ======
Direct (4-bit)       8,192    32,768
Reflected (3-bit)    2,048    8,192
===================  =======  ======

``GAIN_x`` (``GAIN_DIRECT``, ``GAIN_LHCP`` or ``GAIN_RHCP``) reads the gain that the
normalizer applied to its latest sample, or the value written since. A write to one of them
sets the gain. The host writes the gains while the normalizer is off. A path counts as off
from 16 ``clk`` cycles after a ``STATUS`` read has shown it off until the first sample of a
dump in which it is on. A gain written while the normalizer runs takes effect at a sample that
is not fixed, and the adaptation goes on from the written value. A gain written between the
last sample of block ``B - 1`` and the first of block ``B`` becomes ``g(B)`` itself or the
``g(B - 1)`` that the update starts from, which is not fixed.

Delay line
~~~~~~~~~~

The delay line stores the replica samples ``r[m]`` of the last 8,192 indices in four
512 x 32 SRAMs, four samples to a word (sample ``m`` in byte ``m mod 4`` of word
``floor(m / 4) mod 2048``, I in the low nibble). It writes a word once its fourth sample
is known, and reads one word for every four replica samples that it delivers.

For reflected sample ``n``, with coarse delay ``D`` active for ``n``, the delay line
delivers replica index ``n - D``. That replica sample counts as written only when the replica
path processed index ``n - D`` in its current run, that is, when the replica path has been on
without a break from some sample ``m_on`` at or before ``n - D``. Any other location reads as
zero, which keeps the result independent of the SRAMs' power-up contents and of older runs.

Coarse delays range from 32 to 8,160 samples. The lower end covers the replica pipeline, one
packed word and the read-ahead, and the upper end keeps the read behind the write by more than
the read-ahead.

NCO
~~~

The NCO holds a 32-bit phase ``phi``, which is zero after the core reset. For every
reflected sample ``n`` on which the replica path is on, the delivered sample ``q = r[n - D]``
(or zero) is rotated by the phase, and the phase then advances by the 32-bit Doppler word
``F`` active for ``n``, modulo 2^32. While the replica path is off the phase holds. The phase
index ``p`` is ``phi[31:27]``, and the table gives ``C_p`` for ``p`` from 0 to 8.

=====  ====  ====  ====  ====  ====  ====  ====  ====  ====
p      0     1     2     3     4     5     6     7     8
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====
C_p    127   125   117   106   90    71    49    25    0
=====  ====  ====  ====  ====  ====  ====  ====  ====  ====

The rest of the table follows from ``S_p = C_(8-p)`` for ``p`` up to 8, and from
``(C, S)`` at ``p + 8`` being ``(-S_p, C_p)`` at ``p``. These are ``127 cos(2 pi p / 32)``
and ``127 sin(2 pi p / 32)`` rounded to the nearest integer. The rotated sample is

.. code-block:: text

   z_I[n] = sat(-8, 7, floor((q_I * C_p - q_Q * S_p + 64) / 128))
   z_Q[n] = sat(-8, 7, floor((q_I * S_p + q_Q * C_p + 64) / 128))

Reflected path
--------------

The LHCP and RHCP samples pass their own normalizers, with the gain and adaptation rules
above, into 3-bit samples:

.. code-block:: text

   y_I[n] = sat(-4, 3, floor((x_I[n] * g + 512) / 1024))
   y_Q[n] = sat(-4, 3, floor((x_Q[n] * g + 512) / 1024))

A reflected normalizer runs, and counts its samples and blocks, only on samples on which its
channel is on.

From the input port to the accumulators the reflected path is exactly six register stages,
because the firmware's delay model carries this offset:

=====  ====================================================
Stage  Register
=====  ====================================================
R1     Input port register
R2     Normalizer product
R3     Normalized 3-bit sample
R4     Broadcast register, copied next to each group of lags
R5     Lag product
R6     Lag accumulator
=====  ====================================================

Correlator
----------

Tap chains
~~~~~~~~~~

Each channel has its own chain of ``LAGS`` taps ``t[0]`` to ``t[LAGS-1]``, all zero after
the core reset. A channel with lag count ``L`` uses lags 0 to ``L - 1``. On every sample
``n`` on which the channel is on, its active lags shift:

.. code-block:: text

   t[0] <- z[n]
   t[k] <- t[k-1]      for 1 <= k < L

Taps of inactive lags, and all taps of a channel that is off, hold. At the first sample of a
dump, ``t[k-1]`` is replaced by zero for every ``k`` whose lag ``k - 1`` was inactive in the
previous dump (its channel off, or ``k - 1`` at or above that dump's lag count), so a lag
that is switched on never sees a frozen sample. For the first dump after the core reset every
lag counts as inactive in the previous dump.

In steady settings tap ``k`` holds ``z[n - k]``, so lag ``k`` correlates reflected sample
``n`` with replica index ``n - D - k``. After a change of delay or Doppler, lag ``k`` still
holds samples delivered with the old settings for the first ``k`` samples of the new dump.
This is intended, and the model reproduces it.

Products and accumulators
~~~~~~~~~~~~~~~~~~~~~~~~~

Lag ``k`` of a channel that is on multiplies the channel's sample by the conjugate of its tap
after the shift:

.. code-block:: text

   p_I = y_I * t_I + y_Q * t_Q
   p_Q = y_Q * t_I - y_I * t_Q

Each lag keeps 23-bit I and Q accumulators. On the first sample of a dump an accumulator
loads the product alone, and on every later sample it adds the product. A product component
lies within plus and minus 64, and a dump has at most 57,500 samples, so a sum stays within
plus and minus 3,680,000, below 2^22. This bound holds only because the NCO requantizes the
replica to 4 bits and dump lengths above 57,500 are refused.

At the boundary the old sums move to a shadow register in the same clock edge, so no sample
is lost, and the shadows then drain to the dump writer one word a cycle.

Dumps and settings
------------------

Dump boundaries
~~~~~~~~~~~~~~~

Sample 0 starts dump 0. Each dump lasts the dump length that is active for it, and the next
dump starts with the following sample. Dump lengths range from ``LAGS + 1`` to 57,500
samples. The lower end leaves time for the shadows to drain before the next capture, and the
upper end keeps the accumulators from overflowing.

Settings
~~~~~~~~

The dump settings are the coarse delay, the Doppler word, the two channel enables with their
lag counts, and the dump length. The replica path is on exactly when at least one channel is
on. After the core reset the active settings are all channels off, delay 32, Doppler 0, lag
counts ``LAGS`` and dump length 64.

The host writes new values into the pending registers, which have no effect of their own.
A write of 1 to ``COMMIT.commit`` copies the whole pending set into the committed set and arms
it. Pending registers may be written again at once, and later writes never reach the
committed set. A commit while one is still armed ends with ``pslverr`` and has no effect.

An armed commit is taken at a decision sample, the sample 16 before a dump boundary. If the
commit is armed in the cycle in which that sample is accepted, or earlier, the committed set
becomes active for the whole dump that starts at the boundary, in every unit at once: the
front end, the delay line, the NCO, the tap chains, the accumulators and the dump header. If
it is armed later, it waits for the next boundary. ``STATUS.armed`` stays set until the first
sample of that dump has reached the correlator, which is at most 4 cycles after it is accepted.
Each commit taken advances the settings count in ``SETTINGS`` by one, and every dump header
carries the count in effect for the dump. ``SETTINGS`` advances when the first sample of the
dump that the commit applies to is accepted.

A delay change moves the replica index at the boundary. For the dump's first sample ``n_B``
the delay line delivers ``r[n_B - D_new]``, and the index then advances by one per sample.

Dump contents
~~~~~~~~~~~~~

For a dump in which at least one channel was on, the dump writer puts ``2 LAGS + 1`` words
of 48 bits into a bank: a header, then LHCP lags 0 to ``LAGS - 1``, then RHCP lags 0 to
``LAGS - 1``. A lag that was inactive in the dump, or a lag of a channel that was off, is
written as zero. A dump in which both channels were off is not written. A dump is captured,
and then written, when the first sample of the next dump reaches the accumulators, so the last
dump before a pause in the stream waits for the next sample.

======  ===================================================================
Bits    Header field
======  ===================================================================
15:0    Dump number, counting every dump since the core reset, modulo 2^16
23:16   Settings count in effect for the dump, modulo 2^8
40:24   Dump length in samples
41      LHCP on in the dump
42      RHCP on in the dump
47:43   Zero
======  ===================================================================

A lag word holds the I sum in bits 23:0 and the Q sum in bits 47:24, each sign-extended to
24 bits.

Banks and interrupt
~~~~~~~~~~~~~~~~~~~

The two 256 x 48 SRAMs are banks. At any time one bank belongs to the dump writer and the
other either belongs to the host or is free. A bank holds ``floor(256 / (2 LAGS + 1))``
dumps (3 for ``LAGS = 32``), and dump ``d`` of a bank starts at word ``d (2 LAGS + 1)``.

* When a dump is complete and the host bank is free, the banks swap at once. The host then owns
  the bank with its dumps, ``irq`` is set, and the writer starts the other bank empty.
* When a dump is complete and the host still owns its bank, the writer keeps filling its own.
* When a dump ends and the writer's bank has no room for another, the dump is dropped. The
  drop counter advances and ``ERRORS.overflow`` is set. The accumulators go on as usual.
* When the host releases its bank (``BANK.release``), the bank is freed. If the writer's bank
  holds complete dumps and no dump is being written, the banks swap at once and ``irq`` stays
  set. If a dump is being written, ``irq`` is low until the swap that follows its last word.
  Otherwise ``irq`` clears.

A dump takes ``2 LAGS + 1`` cycles to write. A dump lasts at least ``2 LAGS + 2`` cycles, so
the writer has always finished one dump before the next one ends. The host must read and
release a bank of ``floor(256 / (2 LAGS + 1))`` dumps before the writer's bank fills as well,
or dumps are dropped. With ``LAGS = 32`` a bank holds 195 words, 390 APB reads. With the
shortest dumps of 33 samples the host would have to read them every 1.7 us, which APB can't,
so short dumps are for tests and dumps are usually 1 ms.

Host interface
--------------

The host interface is APB (AMBA 3, with ``pready`` and ``pslverr``) on ``pclk``. The
register map, the dump window and the access rules are in the interface description. All
registers and both banks live in the ``clk`` domain, and every access crosses the clock
boundary through the bridge described below.

Bridge
~~~~~~

The bridge captures address, direction and write data in the setup phase into holding
registers and raises a request. The core side sees the request through a two-flop
synchronizer, performs the access, puts the read data and the error flag into its own holding
registers and raises an acknowledge. The bridge sees the acknowledge through a two-flop
synchronizer, completes the transfer with ``pready`` and drops the request, and the core then
drops the acknowledge. The holding registers have no reset, because the handshake qualifies
them and a reset of one side must not change data that the other side still samples. The
bridge raises a new request only after it has seen the acknowledge low. A transfer takes
about 5 ``pclk`` cycles plus 3 ``clk`` cycles, and ``pready``, ``prdata`` and ``pslverr``
come from flops.

``irq`` and a core-in-reset flag reach ``pclk`` through two-flop synchronizers.

Resets
------

``rst_n`` resets the ``clk`` domain and ``presetn`` the ``pclk`` domain. Each is asserted
asynchronously and released through a two-flop synchronizer in its own domain, and in test
mode the synchronizer is bypassed so that scan controls every reset. Each reset must be held
low for at least 160 ns, which is 8 ``pclk`` and 18 ``clk`` cycles, enough for the
core-in-reset flag to reach the bridge and for the bridge to drop a pending request.

A core reset returns every ``clk`` register to its reset value: settings, sample and dump
counts, gains, tap chains, accumulators and banks. The SRAM contents stay, and nothing reads
them before writing (the delay-line zero rule, and no host bank after the reset). The input
port accepts no sample while the core is in reset, nor in the first three cycles after the
synchronizer releases, which gives the delay line time to start its read-ahead. So the first
sample that can be accepted is one offered at the sixth rising edge of ``clk`` at which
``rst_n`` is high. Offers before that edge are ignored and set no error, and index 0 goes to
the first sample accepted.

An APB reset returns the bridge and its synchronizers to idle and clears ``irq``, which
follows the core's state again from the fourth rising edge of ``pclk`` at which ``presetn`` is
high. The core is not affected.

The table gives the outcome of an access that meets a reset. An access counts in the
``pclk`` cycle of its setup phase.

========================================  =====================================================
Case                                      Outcome
========================================  =====================================================
Core reset before the request is raised   ``pslverr``, no effect
Core reset while the request is up        ``pslverr``, or normal completion if the acknowledge
                                          had already reached the bridge. A write that took
                                          effect is undone by the reset in either case
Access in the first 2 ``pclk`` cycles     ``pslverr``, no effect, because the flag is still set
after ``rst_n`` rises
Access in the 3rd or 4th ``pclk`` cycle   ``pslverr`` and no effect, or normal
after ``rst_n`` rises
Access from the 5th ``pclk`` cycle after  Normal
``rst_n`` rises
APB reset while the request is up         The core performs the access in full, with its own
                                          address and data, or not at all. The host gets no
                                          answer, since its side is in reset
Access in the first cycle after           Held with ``pready`` low until the bridge leaves
``presetn`` rises                         reset and sees the acknowledge low, then normal
Both resets together                      As the core reset while they are low. An access in
                                          the first 4 ``pclk`` cycles after the later of the two
                                          releases is held and then ends either with ``pslverr``
                                          and no effect or normally, depending on the phase of
                                          the clocks
========================================  =====================================================

Clocks and test
---------------

========  =========================  =======================  ============================
Clock     Function mode (``func``)   Scan shift (``shift``)   Domain
========  =========================  =======================  ============================
``clk``   8.695 ns (115 MHz)         40 ns (25 MHz)           Datapath, registers, banks
``pclk``  20 ns (50 MHz)             40 ns (25 MHz)           APB bridge
========  =========================  =======================  ============================

Setup uncertainty is 3% of each period and hold uncertainty 50 ps. ``test_mode`` and
``scan_en`` are 0 in ``func`` and 1 in ``shift``. The design has full scan with eight chains
that never mix ``clk`` and ``pclk``. The scan ports stand in the RTL with ``scan_out`` tied
low, and the flow stitches the chains. Within a chain the flops of one clock gate follow each
other, so that scan neighbours share a leaf tree and their scan data needs few hold buffers.
The clock gates take ``scan_en`` on their test enable.

Clock gating
------------

Every register group with one enable sits behind one clock gate, so a disabled unit has no
clock. Three domain gates sit on the root clock. The replica domain clocks the beamformer,
the FIR filter and the direct normalizer, and each channel domain clocks its reflected
normalizer and its correlator channel. Below a channel's domain gate sit its shadow chain's
gate and a group gate for each eight lags (four at ``LAGS = 32``), and below each group
gate the gate of the group's R4 copy and those of every lag's taps, product and
accumulators. A group gate's enable is the union of its lags' enables, so with 12 lags two
groups of the channel stay still. The delay line, the NCO, the replica FIFO, the valid and
first-sample flags that follow each sample down to R4, the dump writer, the registers and the
bridge keep their gates on the root clock, and the reset synchronizers are not gated.

A domain gate opens for its trigger and stays open for the 31 cycles after it. The trigger is
an accepted sample for which the domain is on, or a host write of the domain's gain. The
longest pipeline behind a trigger is the replica path, about 16 cycles from the beamformer to
the direct normalizer's gain step, so every gate and register below sees the same clock
edges as it would with its domain always open. A channel domain also opens at the capture
edge and during its drain, for the shadow chain. Its lag gates then see edges outside the
channel's samples, but none of them opens, because the enable of every group, lag and
broadcast gate holds the channel's valid at its own stage.

The shadows of each channel form their own chain with its own gate, which is enabled at the
capture and for the drain of a dump in which the channel was on, whatever the new settings
are. A lag's reflected operand passes an AND with the lag's enable ahead of the multiplier,
so a disabled lag has both multiplier operands still. In the same way the beamformer's
element samples and each reflected normalizer's input sample are held at zero while their
path is off. The flag for this is the sample's own setting or the active one, so it stays set
through both beats of a sample around a settings change and otherwise changes only at dump
boundaries.

A domain that is off stops the clock tree between its domain gate and the gates below it.
Without the domain gates every gate but the lags' sits on the root clock, and the tree that
feeds those gates runs in every workload. That tree takes 3.7 mW in buffers and balancing
delay buffers across the whole die and puts the idle load at 18.7% and the partial load at
51.4% of full load (run r10). The run records from r11 on give the breakdown with the domain
gates. The domain gates change no function and add no stage to the reflected path.

Clock tree
----------

The ``clk`` tree is built of buf_4 in clusters of at most eight sinks, with a repeater every
100 um, because the kit's fanout limit of 8 holds on clock nets too. The tree builder balances
the shallow branches against the deepest one, the lag flops behind their domain, group and lag
gates, with delay chains, and the flow resizes every buffer inside a chain to buf_1, since it
drives only the next one. The SRAMs are the exception. The tree builder would pad them up to
the registers' mean arrival, after the registers that drive their pins, and their hold time of
up to 1.08 ns at the slow corner would then need hold buffers on every address and data input.
The flow clocks each SRAM instead through a buf_8 of its own, placed beside the node of its own
branch that arrives about 1.5 ns before the mean, and removes the rest of its chain, which also
gives the read path that time. The wires from those nodes to the SRAMs run 500 to 800 um, and
a buf_8 drives them with edges of 0.17 to 0.29 ns at the slow corner on placement estimates
(run r21), against the SRAM clock pin's limit of 0.595 ns. A chain buffer more than 100 um
from the next one keeps its size too. A buf_1 inside a delay chain that drives an SRAM clock
pin gives it edges of 1.585 ns at the slow corner (run r20), so the tree step stops if an
SRAM clock pin is driven by a buf_1 or by a cell of a delay chain, and the ECO stops on the
same fault at a clock pin that it moves.

The lead takes time from the paths into the SRAMs and gives it to the read paths. With the
SRAMs clocked 0.2 to 1.2 ns ahead of the mean, the paths into the SRAMs keep at least 1.49 ns
of setup at the slow corner and 5.78 ns at the fast corner, the read paths 2.55 ns and
6.26 ns, and the SRAM inputs 0.32 ns and 0.13 ns of hold (run r20, at sign-off). A smaller
lead would take hold margin from the SRAM inputs and call for hold buffers on them, while the
setup margins leave room for the full 1.5 ns, so the lead is 1.5 ns. The insertion delay
comes out at about 4.8 ns at the slow corner (run r32). The port budgets count from
the registers' mean arrival, so the ports do not see it.

The tree builder balances a branch down to a clock gate and then adds the gate and the
buffers behind it, so the registers behind a deep gate arrive late. Where a gate's registers
arrive more than 0.5 ns after the mean clock arrival on average and launch a path that fails
setup at the tree stage, the tree step moves the gate's clock pin up its own clock path by
that lateness, behind a dedicated buf_4, before hold repair. In this block that moves the two
settings gates of the register file (``u_regs/u_active_gate`` and ``u_regs/u_committed_gate``),
whose registers launch the paths into the beamformer's element sums.

A ``clk`` stage has 8.695 ns. Setup uncertainty takes 0.261 ns, and the 5% derate takes about
0.25 ns on a path of 5 ns. A scan flop's clock to output (up to 0.47 ns at the slow corner) and
its setup (up to 0.64 ns) leave about 7 ns for logic and wires, which is what the pipelines are
cut to. Three clock limits are checked at sign-off. The registers that capture a port must
arrive within 0.5 ns of their mean, and the ECO moves a late capture register of the sample
stream up its own clock path to meet that. Clock pins must see at most 150 ps at the typical
corner, which on these wires is about 230 ps at the slow corner (run r08), so the ECO upsizes every
clock buffer whose sinks see more than 200 ps there. The ECO then repairs setup with 0.35 ns
of margin and hold with 0.08 ns on sign-off's own extraction. Once the changes are routed, it
repairs clock-pin slew, setup (to 0.40 ns, by sizing) and hold (to 0.10 ns) again on its own
extraction of the routed result, read with the capacitance scaling that sign-off applies at
each corner. That extraction runs in an OpenROAD session of its own on a written copy of the
database, because extraction in the ECO's session drops the detailed router's patches from
every wire, and a layout written from it then misses the minimum-area rules on Metal2 to
Metal4.

Floorplan
---------

The outline is a 4:3 rectangle with a 200 x 200 um keep-out in the north-east corner for the
chip's process and temperature monitor. The keep-out holds no cells and no routing, and the
power grid stops at its edge. The four delay-line SRAMs form a 2 x 2 block in the north-west
corner, the two dump SRAMs sit along the south edge with their pins facing north, and the
correlator fills the centre and east. The sample stream enters on the west edge and every
other pin is on the south edge. Every signal pin keeps its release 1.0 position. The
floorplan places the pins from a list taken from that layout (``flow/pin_positions.tcl``),
so the pin placer has none left to move, and a project check compares the final layout's pin
table with the integration notes' table. The outline is fixed at RTL freeze from the measured area at
53% utilization, counted as standard cells plus macros over the core less the keep-out.

At ``LAGS = 32`` with full scan the placed standard cells of the frozen RTL take 1.300 mm2
and the six SRAMs 0.461 mm2 (run r08). At 53% they need 3.322 mm2 of core outside the 0.034
mm2 of keep-out that lies inside the core. With a 15 um margin the 4:3 die for exactly 53%
is 2150 x 1613 um. The outline is frozen at 2144 x 1608 um, slightly smaller, where the
placed design reads 53.4% in run r08 and 53.2% in run r14.

The SRAM pins allow 0.6 ns of slew and 64 fF of load. After global placement each read
register moves to its SRAM output pin and each driven SRAM input gets a buffer at its pin,
so that the long wires lie between standard cells, where timing repair can buffer them.

The delay-line SRAMs have their pins on one long edge. The upper pair is placed at R0 with
its pins at the bottom and the lower pair mirrored (MX), so both face a 90 um channel that
holds the delay-line controller and opens east towards the NCO and the correlator. The dump
SRAMs start at x = 300 um, mirrored so that their pins face north, and the 104 south pins lie
in the 280 um west of them.

The grid has Metal1 rails under vertical TopMetal1 straps 2.2 um wide at a 75.6 um pitch,
which are also the block's supply pins. Horizontal Metal5 straps run over the SRAMs, where
they cross the macros' Metal4 supply pins and join the TopMetal1 straps. Elsewhere Metal5 is
left to signals, because horizontal Metal5 can't feed the horizontal Metal1 rails, so the
rails connect straight up to TopMetal1. TopMetal2 is left to the chip.
