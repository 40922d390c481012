Interface
=========

This chapter gives every port and register of ``hendaye_tcd`` and what you
see at them, including the outcome wherever two requests meet on one address
or resource. Cluster contents and the decoding rules are in the chapter
*Cluster format and decoding*.

Every valid/ready port follows the usual rules: a transfer happens on a rising
edge of its clock at which both ``valid`` and ``ready`` are 1, and a sender
that raises ``valid`` holds it and its data until the transfer. Every port is
sampled and driven on the rising edge. The ports and their widths are the
same for every value of ``LANES``.

Clocks and resets
-----------------

=================== ====== ======= ==============================================================
Port                Dir    Width   Description
=================== ====== ======= ==============================================================
``clk``             in     1       Core clock, 1.1 GHz (909 ps)
``aclk``            in     1       AXI4-Lite clock, 550 MHz, rising edge on every other rising
                                   edge of ``clk``
``rst_n``           in     1       Core reset, synchronous to ``clk``, active low
``s_axi_aresetn``   in     1       AXI reset, synchronous to ``aclk``, active low
``scan_clk``        in     1       Scan shift clock, 200 MHz
``scan_mode``       in     1       1 selects ``scan_clk`` for every register; 0 in functional use
``scan_en``         in     1       Scan shift enable; 0 in functional use
``scan_in``         in     32      Scan chain inputs
``scan_out``        out    32      Scan chain outputs
=================== ====== ======= ==============================================================

``aclk`` must come from the same source as ``clk``, divided by two, so that
both clocks are timed as one synchronous system. Hold ``scan_mode`` and
``scan_en`` at 0 in functional use.

Cluster request (west)
----------------------

=================== ====== ======= ==============================================================
Port                Dir    Width   Description
=================== ====== ======= ==============================================================
``req_valid``       in     1       A cluster request is offered
``req_ready``       out    1       The request queue accepts it
``req_cluster``     in     25      Cluster ID; the cluster's byte address is ``{req_cluster, 10'b0}``
=================== ====== ======= ==============================================================

Every accepted request produces at least one beat on one tester port, and its
last beat has ``tstN_last`` set. ``req_ready`` is 0 while the queue holds 8
requests, while no slot is free to be a victim, while the core is in reset,
and after a core reset while the L1 still owes lines from before it (section
*L1 request and response*). It is driven from registers and does not depend on the request
offered. Because up to three accepted requests may still be in lookup,
``req_ready`` falls while fewer slots are free than those lookups could need.
With one lane, as built, neither slot condition arises at the ports: the queue holds
at most 8 reservations, the lane at most 2 pinned slots and the fill engine
at most one more slot still filling, so at least 5 of the 16 slots stay
free.

L1 request and response (west)
------------------------------

=================== ====== ======= ==============================================================
Port                Dir    Width   Description
=================== ====== ======= ==============================================================
``l1_req_valid``    out    1       A line request is offered
``l1_req_ready``    in     1       The L1 accepts it
``l1_req_addr``     out    29      Line address ``{cluster, line[3:0]}``
``l1_rsp_valid``    in     1       A line is returned
``l1_rsp_ready``    out    1       The block accepts it; driven from a register
``l1_rsp_addr``     in     29      Line address of the returned line
``l1_rsp_data``     in     512     Line data; byte 0 in bits 7:0
``l1_rsp_error``    in     1       The L1 could not read the line; the data is not used
=================== ====== ======= ==============================================================

The block requests the 16 lines of each miss in order, line 0 first, and
requests for several misses follow in the order of the misses. The L1 must
return lines in request order, at most one per cycle.

The block keeps the address of every line request that the L1 has accepted and
not yet answered, in its miss list and slot tags. Because the L1 answers in
request order, a response answers the oldest of these requests when its
``l1_rsp_addr`` is that line's address, and otherwise it answers none. The
block requests lines for at most 16 misses ahead, so the L1 owes it at most
256 lines. A response is written into a fill only if it answers the oldest
request made since the last core reset, which is the line that the block
expects next. Any other response is accepted, dropped and counted in
``L1_DROPPED``, and one that answers no request leaves the record as it is.

A core reset keeps the record. The lines that the L1 owes at the reset's first
edge (edge k in section *Resets*) become old lines. Their answers are
accepted, dropped and counted in ``L1_DROPPED``, whatever their
``l1_rsp_error``. Until the L1 has answered every old line, ``req_ready``
stays 0 and the block makes no line request, so the tags and list entries that
give the old lines' addresses stay in place. So lines that were in flight
across a core reset never land in a later fill. ``req_ready`` is 1 from just
after the ``clk`` edge that follows the one accepting the answer to the last
old line, or from just after edge m, at which ``rst_n`` is first sampled high
again (section *Resets*), if that answer came earlier. If 1,024 ``clk`` cycles
pass after the reset, or after the last answer to an old line, without another
answer, the block forgets the old lines that remain and accepts requests
again. The L1 must therefore answer the lines that it owes at a core reset
with no gap of 1,024 cycles. A core reset together with an AXI reset, where
``rst_n`` is sampled low at one of the two ``clk`` edges after an ``aclk``
edge that samples ``s_axi_aresetn`` low, clears the record at once, as at
power-up: the L1 must then owe the block no line, so reset it with them. After
a power-up with the two resets apart, the record can name lines that the L1
never owed, and ``req_ready`` can stay 0 for up to 1,024 cycles after the core
reset.

Passing bus
-----------

=================== ====== ======= ==============================================================
Port                Dir    Width   Description
=================== ====== ======= ==============================================================
``pass_in``         in     576     Traversal unit's node-return bus, west edge
``pass_out``        out    576     The same bus, east edge
=================== ====== ======= ==============================================================

``pass_out`` equals ``pass_in`` of exactly two ``clk`` cycles earlier, in
every cycle, whether or not either reset is asserted.

Tester ports (east)
-------------------

The top has two tester ports, ``N`` = 0 and 1, and port ``N`` serves lane
``N``. With ``LANES = 1``, the default, port 1 is tied off: ``tst1_valid``
and every other ``tst1`` output are 0, and ``tst1_ready`` is not read.

======================= ====== ======= ==========================================================
Port                    Dir    Width   Description
======================= ====== ======= ==========================================================
``tstN_valid``          out    1       A triangle beat is offered
``tstN_ready``          in     1       The tester accepts it
``tstN_vertex0``        out    96      Corner 0, ``{z, y, x}`` in FP32
``tstN_vertex1``        out    96      Corner 1
``tstN_vertex2``        out    96      Corner 2
``tstN_cluster``        out    25      Cluster ID of the request
``tstN_triangle``       out    7       Triangle number within the cluster; on an error beat, the
                                       number of triangles sent before it
``tstN_last``           out    1       Last beat of the cluster
``tstN_error``          out    1       Error beat; the vertex fields are 0
======================= ====== ======= ==========================================================

``tstN_last`` and ``tstN_error`` are 0 whenever ``tstN_valid`` is 0, so that
every control output is known after a reset. The other fields of a port whose
``tstN_valid`` is 0 carry no meaning.

Beats of one lane come in dispatch order. Beats of different lanes have no
order between them. A resident maximum cluster that follows a maximum
cluster, or starts on an idle lane, sends one beat in every cycle in which its
tester is ready.

Latency
-------

With one lane, the latencies below are exact when the block starts idle (no
request queued, no cluster in the lane, no fill in progress and no L1 line in
flight), ``tst0_ready`` is 1 in every cycle, and the L1 holds
``l1_req_ready`` at 1 and completes each line's response at the fourth
``clk`` edge after that line's request. A latency of n cycles means that the
second handshake is at the n-th ``clk`` edge after the first.

============================================= ================= ===================== =============
Condition                                     From              To                    Cycles
============================================= ================= ===================== =============
Hit on a maximum cluster, 20-bit offsets      Request           First beat            90
Hit on a cluster rejected at its header       Request           Error beat            20
Miss                                          Request           Request of line 0     5
Miss on a maximum cluster, 20-bit offsets     Response, line 0  First beat            86
Resident maximum cluster                      First beat        Last beat             123
Resident maximum clusters back to back        Last beat         Next last beat        124
Resident header errors back to back           Error beat        Next error beat       10
Resident P, Q and R back to back              Request of P      Last beat of P        33
Resident P, Q and R back to back              Request of P      Last beat of Q        47
Resident P, Q and R back to back              Request of P      Last beat of R        89
Resident S, T and nine S back to back         Request 1         Request k+1 accepted  k, for k <= 8
Resident S, T and nine S back to back         Request 1         Request 10 accepted   80
Resident S, T and nine S back to back         Request 1         Request 11 accepted   156
============================================= ================= ===================== =============

Requests back to back are offered in consecutive cycles. Back-to-back
resident maximum clusters leave no idle cycle between them. The
time to the first beat depends on the vertex count and the offset widths.
Under other conditions only the ordering rules of this chapter apply.

Clusters P to T are laid out as below (Offset and Bits are the header's
``topology_offset`` and ``topology_bits``); their anchors, scale and vertex
offsets are free. The codes are listed by kind (``restart``, ``edge_bc``,
``edge_ca``, ``edge_ab``) and reuse index as the cluster format defines them,
for k counting the codes from 0.

======= ======== ============ ========= ====== ===== ====================================== ======================
Cluster Vertices Widths x y z Triangles Offset Bits  Codes                                  Outcome
======= ======== ============ ========= ====== ===== ====================================== ======================
P       3        14 17 7      124       4892   372   124 ``edge_ca`` without reuse          3 triangles, then a
                                                                                            bad index at code 3
Q       3        19 10 2      124       5841   372   ``restart`` without reuse, then 123    1 triangle, then a
                                                     ``edge_bc`` without reuse              bad index at code 1
R       8        0 0 0        30        5833   264   ``restart`` without reuse, then codes  30 triangles
                                                     k = 1 to 29 of kind 1 + (k-1) mod 3
                                                     with index 5(k-1) mod 8
S       64       20 0 0       124       6382   1116  kind 1 + k mod 3 with index 7k mod 64  124 triangles
T       64       3 16 20      124       2898   1116  kind 1 + k mod 3 with index 11k mod 64 124 triangles
======= ======== ============ ========= ====== ===== ====================================== ======================

Both cases are set where the aligner's and the topology decoder's reads of the
lane meet at the cache port, and so fix the order of the round robin. With P,
Q and R, R's header read meets a stream read of Q just after a grant to the
decoder, and the aligner is served first. With S and T, S's third stream line
meets T's line 1 just after the grant of T's header read to the aligner, and
the decoder is served first. Requests 10 and 11 wait at the port while the
queue of eight is full.

AXI4-Lite slave (north)
-----------------------

The slave has the usual AXI4-Lite ports on ``aclk``: ``s_axi_awvalid``,
``s_axi_awready``, ``s_axi_awaddr[11:0]``, ``s_axi_awprot[2:0]``,
``s_axi_wvalid``, ``s_axi_wready``, ``s_axi_wdata[31:0]``,
``s_axi_wstrb[3:0]``, ``s_axi_bvalid``, ``s_axi_bready``,
``s_axi_bresp[1:0]``, ``s_axi_arvalid``, ``s_axi_arready``,
``s_axi_araddr[11:0]``, ``s_axi_arprot[2:0]``, ``s_axi_rvalid``,
``s_axi_rready``, ``s_axi_rdata[31:0]`` and ``s_axi_rresp[1:0]``.
``s_axi_awprot`` and ``s_axi_arprot`` are ignored.

The slave takes one write at a time. It raises ``s_axi_awready`` and
``s_axi_wready`` together for one cycle, in the cycle after both channels are
valid and no write response is pending (a response taken at that edge is no
longer pending), and raises ``s_axi_bvalid`` in the next ``aclk`` cycle. It
takes one read at a time, raises ``s_axi_rvalid`` in the cycle after
``s_axi_arready``, and raises ``s_axi_arready`` again in the cycle after the
read data is taken.
Responses are always OKAY. Address bits 1:0 are ignored. A read of an address
that holds no register returns 0, and a write there does nothing. A write
changes only the bytes whose ``s_axi_wstrb`` bit is 1.

Registers
---------

=========== =================== ====== ===========================================================
Offset      Name                Access Contents
=========== =================== ====== ===========================================================
0x000       ``ID``              RO     0x54434431
0x004       ``PARAMS``          RO     [1:0] ``LANES``, [12:8] slots (16), [19:16] queue depth (8)
0x008       ``CONTROL``         RW     [2:0] lane enable, one bit per lane (reset: all present
                                       lanes 1; bits of absent lanes read 0),
                                       [8] clock-gate force (reset 0); other bits read 0
                                       and ignore writes
0x00C       ``COMMAND``         WO     [0] invalidate the cache, [1] clear every counter; reads 0
0x010       ``STATUS``          RO     [3:0] requests in the queue, [10:8] lane busy,
                                       [20:16] valid slots, [31] block busy
0x020       ``HEADER_ERRORS``   RO     Clusters rejected at their header
0x024       ``TOPOLOGY_ERRORS`` RO     Clusters ended by a bad index or a stream overrun
0x028       ``L1_ERRORS``       RO     Expected L1 responses with ``l1_rsp_error``
0x02C       ``RANGE_ERRORS``    RO     Triangle beats with a coordinate out of range
0x030       ``L1_DROPPED``      RO     L1 responses dropped: owed from before a core reset, or not
                                       the expected line
0x034       ``CLUSTERS_DONE``   RO     Last beats sent on all tester ports, error beats included
0x038       ``CACHE_HITS``      RO     Requests that found their cluster in a slot
0x03C       ``CACHE_MISSES``    RO     Requests that were given a slot to fill
=========== =================== ====== ===========================================================

Counters are 32 bits wide, count on ``clk`` and wrap. Each counts an event at
the ``clk`` edge at which it happens, and a read returns the value of a recent
edge: a read whose address handshake is at least 2 ``clk`` edges after the
count includes it. ``L1_ERRORS`` and ``L1_DROPPED`` count when the line
leaves the skid buffer, which can wait while lanes read the cache.
``CACHE_HITS`` and ``CACHE_MISSES`` count at the third ``clk`` edge after the
request's handshake, one edge after its lookup takes the slot.
``HEADER_ERRORS``, ``TOPOLOGY_ERRORS`` and ``RANGE_ERRORS`` count after the
request's handshake and no later than the transfer of the beat that reports
the event. ``STATUS[31]`` is 1 while any request is queued, any lane is busy
or any fill is in progress. A lane whose enable bit is 0 receives no new
cluster and finishes those it has.

A write of 1 to a ``COMMAND`` bit makes one pulse of one ``clk`` cycle, within
4 ``clk`` cycles of the write's handshake. A pulse that arrives while the
core is in reset has no effect. A ``COMMAND`` write takes effect only if
neither reset is sampled low at the edge of its handshake, and its pulse acts
at the second ``clk`` edge after the handshake. An invalidate ends every later
hit on every slot that holds a cluster, filling, reserved and pinned slots
included. A slot that is still in use keeps its data for the clusters that
already hold it, and it is freed only when its fill, reservations and pins
have all ended. After an invalidate, ``STATUS`` valid slots counts only slots
allocated since.

Where requests meet
-------------------

=============================================== ================================================================
Case                                            Outcome
=============================================== ================================================================
Two lanes on one slot                           Both read the slot independently. Each pins it, and the slot
                                                stays until both release it.
A hit on a slot still filling                   The request reserves the slot. Its lane reads each line only
                                                after that line has been written, and waits for the rest.
Two requests for one cluster back to back       The second hits the slot that the first was given.
No slot free to be a victim (every slot         Every request waits at the port with ``req_ready`` at 0 until a
reserved, pinned or filling)                    slot is freed, even one that would hit.
Eviction against reservations and pins          A victim is an invalid slot, lowest number first, otherwise the
                                                least recently looked-up slot that is neither reserved, pinned
                                                nor filling. A reserved or pinned slot is never evicted.
A lane read and a fill write in one cycle       The lane read is taken. The fill line waits in the two-entry
                                                skid buffer, and ``l1_rsp_ready`` falls when that is full.
Reads of several units in one cycle             Round robin between the requesting units, in the order lane 0
                                                aligner, lane 0 topology decoder, lane 1 aligner, and so on:
                                                the first unit after the one granted last is served. The
                                                Latency section gives two cases where the reads of one lane
                                                meet.
An L1 error                                     The slot's error bit is set and filling goes on. Every cluster
                                                that reads a line of the slot afterwards ends with an error
                                                beat. The slot is invalidated when its last pin and reservation
                                                drop, so a later request fetches it again. A request that finds
                                                the slot before that is a hit and also ends with an error beat.
Invalidate against a request                    A request accepted at or before the ``clk`` edge of the
                                                ``COMMAND`` write's handshake hits a resident cluster and
                                                decodes from the old copy. A request accepted at any later
                                                edge misses on every
                                                slot allocated before the invalidate and fetches its cluster
                                                again, or shares the fill of a request that missed before it.
Invalidate against a slot in use                The running clusters finish from the old copy. The slot is no
                                                victim until its fill, reservations and pins have ended.
Lines in flight across a core reset             The answer to every request accepted at or before the reset's
                                                first edge is dropped and counted in ``L1_DROPPED``, and no
                                                line is requested until they are all answered (section *L1
                                                request and response*).
AXI write and read of one register in one cycle The read returns the value from before the write.
A counter clear against an event                An event at or before the first ``clk`` edge after the
                                                ``COMMAND`` write's handshake is lost; an event at any later
                                                edge is counted.
Lane enable cleared while a cluster is          The cluster finishes; the lane takes no new one.
dispatched
=============================================== ================================================================

Resets
------

Both resets are synchronous and active low, and each must be held for at
least 16 cycles of its own clock.

``rst_n`` is sampled into one register in each region (ports, cache, each
lane). If ``rst_n`` is sampled low at ``clk`` edge k, then from just after
edge k every ``ready`` and ``valid`` output of the core ports (``req_ready``,
``l1_req_valid``, ``l1_rsp_ready``, ``tstN_valid``) is 0. The ungated logic is cleared at
every edge from k+1 and the gated logic at every edge from k+2, while the
reset lasts. A transfer that
completes at edge k itself is discarded with the rest. When ``rst_n`` is
sampled high again at edge m, the ports are live from just after edge m, so a
request offered in the first cycle after the reset is accepted at edge m+1,
unless the L1 still owes lines from before the reset (section *L1 request
and response*). A core reset clears the lanes, the request queue, the slots
and every counter. It keeps the record of lines that the L1 owes, with the
tags and miss list entries that give their addresses. It cancels every queued and dispatched request without a
beat. It does not touch the passing bus, the AXI slave or ``CONTROL``.

``s_axi_aresetn`` is taken directly by the AXI slave's handshake registers.
If it is sampled low at an ``aclk`` edge, ``s_axi_bvalid``, ``s_axi_rvalid``
and every ``ready`` of the slave are 0 from just after that edge, and a
transfer that completes at that edge itself is discarded. ``s_axi_arready``
is 1 from just after the first ``aclk`` edge that samples ``s_axi_aresetn``
high. ``CONTROL`` returns
to its reset value. An AXI reset alone does not disturb the core, which goes
on with the lane enables and clock-gate force at their reset values.

While either reset is asserted, every clock-gate enable is forced on, so that
gated registers see the edges that clear them.
