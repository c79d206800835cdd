r06 Post-route ECO on the r05 database
======================================

Commit a520964. The routed and extracted database of r05 was taken through ``flow/eco.tcl`` at 4 threads,
then through the flow's final report and GDS in the flow variant ``eco``. The run tried the
ECO stage before it joined the flow. Its database was not signed off.

Cause
-----

After extraction the delay-line clock-gate enable missed setup by 0.30 ns in the flow's own
timer (1.0 ns at sign-off), and the dump SRAM inputs saw slews of up to 1.34 ns against their
0.60 ns limit. The nets had been repaired to global-route estimates, which read the long nets
at about two thirds of their extracted capacitance. The worst path ended on a one-micron
``o21ai_1`` driving 0.12 pF:

.. code-block:: text

        1    0.12    1.87    1.68   10.87 ^ u_delay_line/_2003_/Y (sg13g2_o21ai_1)
                     1.87    0.04   10.90 ^ u_delay_line/u_buffer_gate.u_cell/GATE (sg13g2_slgcp_1)
                                    -0.30   slack (VIOLATED)

Fix
---

The ECO reads the extraction, repairs slew, load and fanout with a 10% margin, then setup
to 0.05 ns and hold to 0.05 ns, and routes again only the nets whose pins changed or moved
(490 of 82,000), with up to two rounds of antenna repair.

.. code-block:: text

   [INFO RSZ-0038] Inserted 20 buffers in 28 nets.
   [INFO RSZ-0032] Inserted 66 hold buffers.
   [INFO FLW-0702] ECO: 490 nets to route again

==============================  ==================  ==================
Flow timer, extracted           Before (r05)        After the ECO
==============================  ==================  ==================
Setup WNS, slow                 -0.304 ns           -0.016 ns
Setup TNS, slow                 -0.30 ns            -0.02 ns
Hold WNS, slow                  -0.103 ns           +0.146 ns
Hold WNS, fast                  -0.046 ns           +0.049 ns
Worst SRAM input slew           1.34 ns             0.61 ns (limit 0.60)
Worst SRAM output load          88 fF (sign-off)    70 fF (limit 64)
==============================  ==================  ==================

The ECO took 34 minutes with its extraction, reports and GDS. What it left, a few SRAM pins
just over their limits and one slew of 2.82 ns on a delay-line net, comes from read registers
and drivers placed hundreds of microns from their SRAM pins, which no repair on the routed
database can move. Placement now puts them at the pins (``flow/sram_pins.tcl``), and global
routing repairs to 0.2 ns of setup margin, so that the ECO has less to do.
