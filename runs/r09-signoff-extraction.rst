r09 ECO on sign-off's extraction
================================

Commit d9a57ea. The database of r08 from the clock tree on, now with the clock-net fanout
split after the tree, then ``make eco-parasitics``, the ECO on sign-off's extraction, and a
``signoff run``. The run was stopped once inside the ECO, where a variable of the new
clock-slew step overwrote the name of the output folder, and run again after the fix.

=========================  ==============================  ==============================
Sign-off's extraction      Before the ECO                  After the ECO (sign-off)
=========================  ==============================  ==============================
Setup WNS, slow, ``func``  -0.795 ns (5 endpoints)         met, 39 of 39 timing items
Hold WNS, slow / fast      -0.218 / -0.118 ns              met
Clock nets over fanout 8   2                               0
Clock pin slew, typical    156 ps in r08                   within 150 ps
Scan outputs unbuffered    8                               0
=========================  ==============================  ==============================

.. code-block:: text

   [INFO FLW-0703] Clock nets over fanout 8: 4 buffers added
   [INFO FLW-0704] ECO: 2 clock buffers upsized for sink slew
   [INFO RSZ-0051] Resized 4 instances: 4 up, 0 up match, 0 down, 0 VT
   [INFO RSZ-0032] Inserted 104 hold buffers.
   [INFO FLW-0702] ECO: 525 nets to route again

Sign-off passed slack, clocks, structure and crossings, and failed one item:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed
         fail slew/func/slow_1p08V_125C: 2 pins over; worst u_delay_line/_1789_/A1 2.53 ns
              (at most 2.507), u_delay_line/_1787_/Y 2.527 ns (at most 2.507)

The net is 260 um of wire between an ``xnor2_1`` in the delay-line channel and its one load,
0.20 pF on the extraction. ``repair_design`` in the ECO judged it by estimate and left it. The
ECO now puts a buf_4 beside every data driver whose edge is slower than 1.5 ns at the slow
corner on the extraction. The run was stopped before its DRC, since r10 followed at once.
