deskew_top: detector port buffers
=================================

The stock flow puts a buffer on every port before global placement. At the top, each detector pin lies
3.78 um below the partition pin that it feeds, and no row lies between them, so each of the 384 detector
buffers would have been placed in the north strip or a side region, hundreds of um away. The top therefore
buffers its ports in its own step after global placement and takes the detector buffers out again.

The first version removed them with ``remove_buffers`` and a list of their 384 names. The log read::

   [INFO RSZ-0027] Inserted 238 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 297 sg13g2_buf_1 output buffers.
   [INFO RSZ-0026] Removed 5905 buffers.

The command stripped every buffer of the design, repair buffers and the other port buffers included. The
detector buffers are now taken out one by one in the database: the partition pin is moved onto the port's
net and the buffer and its inner net are destroyed. The step stops unless exactly 384 go. The next run read::

   [INFO RSZ-0027] Inserted 238 sg13g2_buf_1 input buffers.
   [INFO RSZ-0028] Inserted 297 sg13g2_buf_1 output buffers.
   port buffers: 384 detector buffers taken out

The ORFS step that buffers ports also comes after ``remove_buffers`` when placement is timing driven, so
the top sets ``DONT_BUFFER_PORTS`` and buffers its ports in ``POST_GLOBAL_PLACE_TCL``, after scan stitching.
There the parasitics must be estimated again first, or ``buffer_ports`` stops with
``[ERROR EST-0104] inconsistent parasitics state``.
