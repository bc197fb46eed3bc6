Sizing of the chunk width
=========================

The chunk width ``CHUNK_EVENTS`` was set from the first synthesis of the full RTL. We synthesized the
design hierarchically (ORFS synthesis, CORNER = WC, RVT and LVT, ``make sizing``) at the two ends of the
accepted range and rolled the cell counts up by unit with ``scripts/cells_by_unit.py``. The counts include
the buffers that synthesis adds.

.. list-table:: Cells by unit
   :header-rows: 1

   * - unit
     - copies
     - cells at C = 8
     - cells at C = 4
     - flops at C = 4
   * - merge_tree (leaves and nodes)
     - 1
     - 68,022
     - 44,697
     - 6,619
   * - ingress_lane
     - 8
     - 37,622
     - 37,337
     - 4,464
   * - lane_capture
     - 8
     - 21,759
     - 21,759
     - 3,536
   * - bitonic_sorter
     - 1
     - 17,792
     - 14,465
     - 1,597
   * - frame_control
     - 1
     - 9,237
     - 8,881
     - 1,545
   * - egress_pack
     - 1
     - 7,426
     - 7,426
     - 1,307
   * - ring_bridge
     - 1
     - 6,270
     - 6,270
     - 1,155
   * - write_crossbar
     - 1
     - 5,302
     - 3,319
     - 67
   * - ring_node
     - 1
     - 3,030
     - 2,992
     - 139
   * - frame_bank (registers)
     - C
     - 4,752
     - 2,376
     - 580
   * - late_queue
     - 1
     - 411
     - 411
     - 95
   * - clock_reset
     - 1
     - 96
     - 96
     - 32
   * - total
     -
     - 181,736
     - 150,046
     - 21,136

Only the leaves, the sorter, the crossbar and the bank registers scale with the width. The lanes, capture
queues, frame control, egress and ring do not, so the narrowest width gives the count nearest the planned
50,000 placed cells, and we set ``CHUNK_EVENTS`` to 4. The design then has four frame banks and the late
queue, five macros in all.

Even at width 4 the count is three times the plan's estimate. The plan counted about two cells a flop for
the leaves; ASAP7 has no multiplexer cell, and every flop carries a synchronous reset, so a stored bit
costs five to seven cells here. Nothing was cut or padded.

The flat synthesis of the flow at width 4 gives 132,362 cells, of which 20,751 are buffers and ties. That
stays below the size limit of 150,000 logic cells. The flat netlist has about 20,290 flops, and the
floorplan stage of the committed flow sizes the core at 382.48 x 96.12 um for 52% with every flop counted
as SDFHx1 (First placement, run B).

Notes
-----

- The two widths were synthesized from RTL of the same day but not of one commit: the lane capture and
  frame control changed by a few hundred cells between the runs. ``make sizing SIZING_WIDTH=N`` repeats
  the count on the committed RTL.
- These are synthesis counts. Placement adds repair buffers and hold cells.
