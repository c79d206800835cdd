Bantry-CRE interface
====================

Bantry-CRE takes the sample stream on ``clk`` at its west edge and is controlled and read by
a host over APB on ``pclk`` at its south edge. The behaviour behind the registers is
described in the Bantry-CRE specification.

Ports
-----

=====================  =====  =========  ======  ==============================================
Port                   Width  Direction  Clock   Function
=====================  =====  =========  ======  ==============================================
``clk``                1      in                 Core clock, 115 MHz
``rst_n``              1      in                 Core reset, active low, asynchronous assertion
``smp_valid``          1      in         clk     Sample offered
``smp_data``           72     in         clk     Six complex 6-bit fields (specification, section Sample format)
``pclk``               1      in                 APB clock, 50 MHz
``presetn``            1      in                 APB reset, active low, asynchronous assertion
``paddr``              12     in         pclk    Byte address, bits 1:0 ignored
``psel``               1      in         pclk    APB select
``penable``            1      in         pclk    APB enable
``pwrite``             1      in         pclk    APB direction
``pwdata``             32     in         pclk    Write data
``prdata``             32     out        pclk    Read data, zero on writes and errors
``pready``             1      out        pclk    Transfer done
``pslverr``            1      out        pclk    Transfer error
``irq``                1      out        pclk    Host owns a bank with dumps
``test_mode``          1      in                 0 in function mode, 1 in scan shift
``scan_en``            1      in                 0 in function mode, 1 in scan shift
``scan_in``            8      in         clk     Scan chain inputs (bit 7 is the ``pclk`` chain)
``scan_out``           8      out        clk     Scan chain outputs, low in the RTL
=====================  =====  =========  ======  ==============================================

The sample ports sit on the west edge. All other ports sit on the south edge.

APB transfers
-------------

Every transfer has at least one wait state. ``pready`` rises for one cycle at the end, with
``prdata`` and ``pslverr`` valid in that cycle. A transfer ends with ``pslverr`` and has no
effect in these cases:

* an address in the register space that no register uses
* a write to a read-only register or to the dump window
* a read of the dump window while the host owns no bank
* a value out of range (``DELAY``, ``DUMP_LEN``, a lag count in ``CHANNELS``)
* a commit while one is armed, or a release while the host owns no bank
* any transfer while the core is in reset

Register map
------------

Addresses 0x000 to 0x7FC are registers. Fields not listed read as zero and ignore writes.

=======  =================  ======  ==============  ============================================
Offset   Register           Access  Reset           Fields
=======  =================  ======  ==============  ============================================
0x000    ``ID``             RO      0x43524520      [7:0] ``LAGS``, [31:8] 0x435245
0x004    ``STATUS``         RO      0               [0] armed, [1] host owns a bank, [2] replica
                                                    path on, [3] LHCP on, [4] RHCP on
0x008    ``ERRORS``         W1C     0               [0] rate, [1] overflow
0x00C    ``DROPS``          RO      0               [15:0] dropped dumps, saturating
0x010    ``SETTINGS``       RO      0               [7:0] settings count
0x014    ``COMMIT``         RW      0               [0] commit (write 1), reads as armed
0x018    ``BANK``           RW      0               [3:0] dumps in the host bank (0 while the
                                                    host owns none), [4] host owns a bank,
                                                    [15:8] hand-overs modulo 256, write [0] = 1
                                                    to release
0x020    ``DELAY``          RW      32              [12:0] pending coarse delay, 32 to 8,160
0x024    ``DOPPLER``        RW      0               [31:0] pending Doppler word
0x028    ``CHANNELS``       RW      see fields      [0] LHCP on, [1] RHCP on, [13:8] LHCP lag
                                                    count, [21:16] RHCP lag count (1 to
                                                    ``LAGS``, reset ``LAGS``)
0x02C    ``DUMP_LEN``       RW      64              [16:0] pending dump length, ``LAGS + 1`` to
                                                    57,500
0x040    ``WEIGHT_0``       RW      0x100           [9:0] I, [25:16] Q of element 0
0x044    ``WEIGHT_1``       RW      0               Element 1
0x048    ``WEIGHT_2``       RW      0               Element 2
0x04C    ``WEIGHT_3``       RW      0               Element 3
0x050    ``COEF_0``         RW      0               [9:0] coefficient 0
...      ...                                        ...
0x06C    ``COEF_7``         RW      0x100           [9:0] coefficient 7
0x070    ``GAIN_DIRECT``    RW      1024            [11:0] gain, unsigned
0x074    ``GAIN_LHCP``      RW      256             [11:0] gain, unsigned
0x078    ``GAIN_RHCP``      RW      256             [11:0] gain, unsigned
0x07C    ``AGC``            RW      0x7             [0] direct, [1] LHCP, [2] RHCP adapt
=======  =================  ======  ==============  ============================================

Writing ``ERRORS`` clears each bit written as 1. Reading ``COMMIT`` gives ``STATUS.armed``.
A write to ``COMMIT`` or ``BANK`` with bit 0 clear has no effect and no error. The
``STATUS`` channel bits show the settings of the dump in progress at the input port. The
dump in progress changes when the first sample of the next dump is accepted.

Dump window
-----------

Addresses 0x800 to 0xFFC read the bank that the host owns. Word ``w`` of the bank, half
``h``, is at 0x800 + 8w + 4h. Half 0 returns bits 31:0 of the word and half 1 returns bits
47:32 in bits 15:0, with zero above. The dumps of the bank sit back to back from word 0, as
the specification describes in section Dump contents, and words beyond the last dump read whatever the bank last held.

Requests that meet
------------------

=================================================  =============================================
Requests                                           Outcome
=================================================  =============================================
Write to a pending register while a commit is      The write succeeds and reaches only the
armed                                              pending set
Commit armed in the cycle its decision sample is   Taken at that boundary
accepted
Commit armed one cycle later                       Waits for the next boundary
Release while the writer is in the middle of a     The bank is freed and ``irq`` clears at
dump                                               once, and the swap follows the dump's last
                                                   word
Release in the cycle a dump completes              The release is taken first, so the completed
                                                   dump swaps in at once
Release in the cycle a dump ends while the         The release is taken first, so the banks swap
writer's bank is full                              and the dump is written into the emptied bank.
                                                   A release one cycle later finds no room and
                                                   the dump is dropped. The cycle in which a
                                                   release takes effect is not fixed, so either
                                                   outcome is correct
Dump ends while the host owns a bank and the       The dump is dropped and counted
writer's bank is full
``ERRORS`` clear in the cycle a new error occurs   The new error stays set
Gain write while the normalizer runs               Takes effect at a sample that is not fixed
Weight or coefficient write while the replica      Takes effect at a sample that is not fixed,
path runs                                          so write them while it is off (specification,
                                                   section Adaptive gain)
Access against either reset                        Specification, section Resets
=================================================  =============================================
