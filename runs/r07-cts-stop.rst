r07 Clock tree step stopped by a protected SRAM pin buffer
==========================================================

Commit 462db2f, the first run with the SRAM pins script, slew and load margins of 20%, a buf_8 clock tree and
0.2 ns of setup margin at global routing, on the netlist of r04. Placement gave 224 read
registers moved to their SRAM outputs and 294 buffers at the SRAM inputs, and setup of
+0.64 ns at the slow corner. The clock tree step then stopped in hold repair:

.. code-block:: text

   [INFO RSZ-0046] Found 761 endpoints with hold violations.
           0 |  0 |  0 |  0 |  +0.0% |  -1.029 | -122.810 | u_dump/u_sram[0].u_bank/u_macro/A_DIN[40]
   [WARNING RSZ-3015] insertBufferBeforeLoads: no loads specified
   [ERROR RSZ-3009] insert_buffer failed on drvr_pin 'u_dump/place14767/X'.

The pin buffers had been marked ``dont_touch`` so that no later repair would remove them.
The hold repair then had no load left in front of which to place its delay cells, since the
only load of the net was a protected buffer. The 1 ns of hold at the dump SRAM inputs is
the SRAM's own hold requirement on its inputs, which the earlier runs repaired too.

The buffers are now left free, and the next run started again from placement. Nothing else
was changed.
