Units and internal interfaces
=============================

This chapter describes the units inside ``hendaye_tcd`` and the signals
between them. It is written for you if you change the RTL. Module names are
those of ``rtl/``.

Hierarchy
---------

============================ =================================================================
Module                       Contents
============================ =================================================================
``hendaye_tcd``              Top: clock muxes, reset registers, clock gates, units below
``tcd_pass_pipe``            Passing bus, two ranks of 576 registers on the free clock
``tcd_cluster_cache``        Request queue, tags, LRU, fill engine, skid buffer, port arbiter,
                             read register, dispatch, clock-gate enables
``tcd_cache_ram``            Four ``tcd_sram_sp_256x128`` side by side, one 512-bit line
``tcd_lane``                 One decode lane (aligner, topology decoder, vertex store,
                             dequantizers, output FIFO)
``tcd_bit_aligner``          Header check, header entries, vertex extraction
``tcd_topology_decoder``     Code parser (the one-cycle loop) and index stage
``tcd_vertex_store``         Three ``tcd_sram_1r1w_128x64``, one per triangle corner
``tcd_dequantizer``          One coordinate, fixed latency ``DEQ_LATENCY``
``tcd_output_fifo``          Credit-based output FIFO, head registers drive the tester port
``tcd_event_counters``       Error and event counters, ``STATUS`` capture and ``COMMAND``
                             pulses on ``clk``
``tcd_axi_regs``             AXI4-Lite slave and ``CONTROL`` on ``aclk``
``tcd_clock_gate``           Integrated clock gate wrapper
``tcd_clock_mux``            Clock mux wrapper
``tcd_reset_pipe``           One reset register
``tcd_late_select``          Select among values computed ahead, by selects that arrive late;
                             synthesis maps it before it flattens the rest (the request
                             queue's ready and count, the fill engine's count of lines outstanding)
``tcd_sram_sp_256x128``      Wrapper of ``fakeram_256x128``
``tcd_sram_1r1w_128x64``     Wrapper of ``fakeregfile_128x64``
============================ =================================================================

Shared constants and the header layout are in ``tcd_pkg``.

Clocking inside the block
-------------------------

``clk_core`` is the output of the clock mux at the ``clk`` root and
``clk_axi`` that at the ``aclk`` root. The passing bus, the reset registers,
the request queue, the tags, the fill engine, the skid buffer, the dispatch
registers and the gate-enable registers run on ``clk_core`` without a gate.
Each lane runs on its own gated clock, and the cache's read path and macros
on the cache's gated clock. A gate-enable register is on ``clk_core``, and
its output is 1 in the cycle before every edge that the gated registers must
see. A dispatch to lane ``i`` happens only in a cycle in which lane ``i``'s
gate-enable register is 1, so that the lane sees the dispatch edge.

Cache to lane
-------------

All signals are on ``clk_core``, registered at their source unless noted.
``u`` is the requesting unit of a lane: 0 for the aligner, 1 for the topology
decoder.

===================== ========= ============ ========================================================
Signal                Dir       Width        Meaning
===================== ========= ============ ========================================================
``disp_valid``        to lane   1            A cluster is dispatched
``disp_ready``        to cache  1            The lane can take a cluster: its aligner and a header
                                             entry are free, and at most one other cluster of the
                                             lane holds a pin (from lane registers)
``disp_slot``         to lane   4            Slot of the cluster
``disp_cluster``      to lane   25           Cluster ID
``rd_valid[u]``       to cache  1 each       Unit ``u`` asks for a line (from lane registers)
``rd_slot[u]``        to cache  4 each       Slot
``rd_line[u]``        to cache  4 each       Line 0 to 15
``rd_grant[u]``       to lane   1 each       The read is taken at this edge (combinational)
``line_valid``        to lanes  1            Read data is on the broadcast this cycle
``line_lane``         to lanes  2            Destination lane
``line_unit``         to lanes  1            Destination unit
``line_error``        to lanes  1            The slot's error bit was set when the read was taken
``line_data``         to lanes  512          The line
``release_valid[u]``  to cache  1 each       Unit ``u`` has issued its last read of a cluster, or
                                             ended it on an error
``release_slot[u]``   to cache  4 each       The slot that it releases
``lane_busy``         to cache  1            The lane holds work (from lane registers)
===================== ========= ============ ========================================================

A unit holds ``rd_valid``, ``rd_slot`` and ``rd_line`` until ``rd_grant``, and a
read is granted at the earliest in the cycle after it first appears.
``disp_valid`` is offered again in every cycle and can move between lanes; a
dispatch happens at an edge where ``disp_valid`` and ``disp_ready`` are both 1.
``lane_busy`` is 1 from the cycle after the dispatch edge for as long as the
lane needs clock edges, reads in flight and release pulses included.

A read taken at the edge that ends cycle t arrives on the broadcast in cycle
t+3 (``READ_LATENCY`` in ``tcd_pkg``) for exactly one cycle, and the lane must
take it. A unit keeps at most the reads outstanding that it has room for. The
cache takes a read only when the line has been written by the fill, so a lane
never sees a line before it exists.

Pins and reservations
---------------------

Each queue entry holds one reservation on its slot. At dispatch the
reservation becomes two pins, one for the aligner and one for the topology
decoder of the lane, and each ``release_valid`` pulse drops one. A slot with
any reservation, pin or fill in progress is never a victim. Reserved plus
pinned slots never exceed 8 + 2 x ``LANES``, because a lane keeps pins on at
most two clusters. A slot invalidated because of an L1 error or by the
invalidate command is not reused until its fill completes and its last
reservation and pin drop. The invalidate command clears the valid bit of
every slot at its pulse, except a slot that the taking stage allocates in
the same cycle, and a lookup that compares in that cycle does not follow a
hit of the request ahead of it. ``STATUS`` counts requests still in lookup among the
queued requests, and slots whose fill is in progress among the valid slots.

Lane to top
-----------

==================== ========= ================================================================
Signal               Width     Meaning
==================== ========= ================================================================
``header_error``     1         Pulse: a cluster was rejected at its header
``topology_error``   1         Pulse: a cluster ended by a bad index or stream overrun
``range_error``      1         Pulse: a triangle with a coordinate out of range entered the FIFO
``tst_*``            as port   The tester port of the lane
==================== ========= ================================================================

Dequantizer
-----------

``tcd_dequantizer`` converts one coordinate. Its inputs are the anchor (32
bits, signed), the offset (20 bits, unsigned) and the scale (8 bits, signed),
and its outputs are the FP32 result and a range-error flag, ``DEQ_LATENCY``
edges of the lane clock later. It has no stall: every stage register loads on every
edge of the lane clock. A lane holds nine of them.

===== =======================================================================
Stage Work before the stage register
===== =======================================================================
1     33-bit sum of anchor and offset
2     Magnitude (ones' complement of a negative sum), normalization by 16, 8
      and 4 bits
3     Normalization by 2 and 1 bits, sticky bit, rounding decision, exponent
      before rounding
4     Rounding increment, final exponent, range check, result select
===== =======================================================================

Stage 1 holds only the adder because the offset comes straight from a
vertex-store macro, whose read data arrives late in the cycle.

Topology decoder
----------------

The fetcher reads each window word from the two-line buffer into the prefetch
register a cycle before the window takes it. The word select is a one-hot
register that rotates with the fetch address, and a flag registered with the
address tells whether stream words remain. No address decode or compare
therefore lies in front of the prefetch register. The line buffer, its states
and its line numbers are plain registers, so that every flop of the decoder
keeps a register name after synthesis.

Output FIFO
-----------

``tcd_output_fifo`` consists of a head register, which drives the tester port,
and storage entries addressed by a read and a write pointer, one entry fewer
than the FIFO depth. A beat that arrives while the storage is empty and the
head is free or being taken goes straight to the head register. Otherwise it
is written at the write pointer, and the head register loads the oldest stored
beat when the head is taken (``tst_valid`` and ``tst_ready`` both 1).
``tst_ready`` arrives late in the cycle, so it only enables the head register
and moves the pointers and counts. The storage entry at the write pointer is
written for every arriving beat, also one that goes to the head, in which case
the entry is not counted. The storage is a packed array, so synthesis keeps a
register name on every flop.

The decoder takes a credit (``credit_take``) for each triangle that it issues,
and a credit returns when its beat leaves the port. ``credit_ready`` is 1 while
fewer credits than the depth are taken, so the FIFO never overflows.
