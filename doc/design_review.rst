Design review
=============

The plan was reviewed before any design work, by working concrete cases
through it and recomputing its budgets. Each row below is a fault that the
review showed with a failing case, the change that the design now carries, and
the testbench run, assertion or flow run that covers it. Testbench runs are
named by their ``+test`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - The block is idle and the cache gate is closed. A request completes its
       handshake, but the queue registers behind the gate see no edge, and the
       request is lost. A cluster dispatched to an idle lane is lost the same
       way.
     - High
     - The request queue, tags, fill engine, skid buffer and dispatch
       registers run on the free clock, and the gate enables are computed
       from them. A cluster is dispatched to a lane only while that lane's
       gate-enable register is 1.
     - ``+test=back_to_back`` (first request after reset) and
       ``+test=registers`` (a request in the first cycle after a long idle
       period, to each lane). A check in every run that each accepted request
       ends with exactly one ``last`` beat.
   * - DR-2
     - Cluster N's last code is parsed and the halves swap at once. N's last
       triangles, still in the index and dequantizer stages, read N+1's half,
       and line 0 of N+2 overwrites N's header entry (its scale).
     - High
     - The half, the header entry and the cluster ID travel with each
       triangle. Each lane holds three header entries.
     - ``+test=back_to_back`` (back-to-back clusters with different scales
       and widths, each triangle compared with the model).
   * - DR-3
     - (a) After reset all slots are invalid, and a victim rule that picks only
       valid slots gives the first miss none. (b) A short topology stream is
       read early and its pin is dropped while the aligner still reads vertex
       lines, and the slot can be evicted under the aligner.
     - High
     - Invalid slots are victims first. A slot stays pinned until both the
       aligner and the decoder of its lane have issued their last read of it.
     - ``+test=back_to_back`` (first request after reset, short topologies
       under miss traffic, 24 clusters for 16 slots). Each triangle is
       compared with the model, so a slot refilled under its lane fails the
       run.
   * - DR-4
     - Idle output cycles at each swap leave no 150-cycle window in which all
       lanes emit in each cycle. The power used for IR is then below the
       specified peak load.
     - Medium
     - The swap has no gap. The decoder builds the next cluster's first window
       before the current cluster ends.
     - ``+test=workload`` (``cluster_cycles``, and the assertion that each
       tester port transfers in each cycle of the peak window).
   * - DR-5
     - With the vertex-store pins facing the aligner, 512 line bits, 192 read
       bits and the header cross the macros to the decoder and dequantizers.
       That is 750 to 850 wires against 800 to 990 free tracks.
     - Medium
     - The decoder sits west of the vertex store beside the aligner, and the
       vertex-store macros are mirrored with their pins facing east. About 100
       wires cross the macros.
     - First global route (no overflow on M2 to M7 before the clock tree).
       The congestion map over the lane is not drawn yet.
   * - DR-6
     - A synchronous reset needs clock edges. At power-up a lane's gate enable
       comes up 0 and the reset holds it there. The output FIFO then keeps a
       random valid bit. A core reset with the cache gate closed leaves the
       tags valid, and the first request after reset hits a stale slot.
     - High
     - All gate enables are forced to 1 while a reset is asserted. The minimum
       reset length covers the reset register, the gate-enable register and
       the gate latch, which end by the third ``clk`` edge of the reset
       against the 16 cycles required.
     - ``+test=reset_length`` (both resets at minimum length from a random
       start state). Four-state reset check (``tests/xcheck``), in which no control
       output is unknown after reset.
   * - DR-7
     - Cluster C is filling when the core reset is asserted, and the L1 keeps
       C's remaining lines. After the reset, cluster D misses, and C's old
       lines arrive first and are written as D's first lines. The same holds
       for C itself when it is changed in memory, invalidated and requested
       again, since the old lines then carry the addresses that the new fill
       expects.
     - High
     - The fill engine keeps the addresses of the lines that the L1 owes
       through a core reset, drops their answers after it, counting them
       in ``L1_DROPPED``, and accepts no request and requests no line
       until they are answered. Other responses that are not the
       expected line are dropped in the same way and leave the record as
       it is.
     - ``+test=core_reset`` (core reset in mid-fill with the L1 model still
       returning old lines, then a miss to another cluster, ten clusters
       changed and requested again across a core reset, with and without an
       L1 error on an old line, a response that answers no request before
       and after the reset, the wait for the old lines and its timeout) and
       ``+test=reset_apart`` (power-up from a random start with the two
       resets apart, in both orders).
   * - DR-8
     - A bad header ends a cluster before any vertex is written, and the swap
       does not come and the lane stops with two pins held. A bad reuse index
       ends a cluster before its last stream line is read. Its pin is not
       released, and sixteen such clusters pin all slots.
     - High
     - Each cluster, good or bad, ends with a done event from each stage,
       which releases the pin, the half and the header entry. The header is
       checked at line 0 before any vertex is written.
     - ``+test=malformed`` (each malformed kind, repeated over more than 16
       distinct clusters, then good clusters).
   * - DR-9
     - An ``l1_rsp_error`` on a topology line either stops the fill pointer, so
       every cluster read from that slot waits forever, or lets them decode the bad line
       as ordinary beats, with the tag still valid for later requests.
     - High
     - Each slot has an error bit, and the fill pointer moves on. Every cluster
       read from the slot afterwards ends with one error beat, and the slot is
       invalidated when its last pin and reservation drop.
     - ``+test=l1_errors`` (errors on header, vertex and topology lines, two
       requests on one slot, then a retry of the same cluster).
   * - DR-10
     - With the internal reset two cycles behind the pin, ``req_ready`` accepts
       a request one cycle into the reset that is then wiped, and
       ``s_axi_bvalid`` stays high for two ``aclk`` cycles of the reset.
     - Medium
     - ``rst_n`` is registered once per region, and every core ready and valid
       is ANDed with that register, so the ports fall just after the first
       edge that samples ``rst_n`` low. The AXI handshake registers take
       ``s_axi_aresetn`` directly. *Interface*, section *Resets*, gives the
       latency from the pin to its effect.
     - ``+test=core_reset`` and ``+test=axi_reset`` (a reset during a request,
       an L1 response, a tester beat and an AXI write response, and an access
       in the first cycle after each reset ends).
   * - DR-11
     - With the passing-bus band along the south edge, an even M8 and M9
       mesh fed only at the 16 um pads gives 17.7 to 20.0 mV at the lane
       region's north-east corner against 16.8 mV (2.4% of 0.70 V), with
       about 100 mW for the block and near 5 W/mm2 over the lane
       (estimates).
     - High
     - The passing-bus band is on the north edge, and the lane sits among the
       bumps, its far corner 61.0 um from a VDD bump instead of 95.0 um
       (about 15 mV in the same model). The grid is even, with via stacks
       every 4.8 um. The pilot layout still dropped 23 to 24 mV at the
       vertex-store macros, so the M7 straps are 0.544 um wide and the
       macros' M5 and M6 straps 0.216 and 0.544 um.
     - Sign-off IR runs ``pilot_route`` (3.29% and 3.46%) and
       ``first_signoff`` (2.03% VDD and 2.04% VSS at peak, 2.55% at 1.25
       times peak), with the drop map ``runs/ir_drop.png``.
   * - DR-12
     - A 40 um band kept for the passing bus is only 6% used. The rest of
       the core then starts at 62% instead of 47%, and at about 67 to 72%
       after repair (estimate).
     - Medium
     - Only the two rank columns are fenced, and the rest of the band's rows
       take ordinary cells.
     - First placement (utilization by region).
   * - DR-13
     - A topology loop that runs from the pointer register through a select of
       the 1024-bit line buffer takes about 960 to 1,100 ps at SS in RVT,
       against 909 ps.
     - Medium
     - The loop is a 64-bit window of two words with a 5-bit offset, a
       32-to-1 select of 9 bits and a step of 3 or 9. The next word is read a
       cycle ahead.
     - First placement (the decoder's worst path at SS).
   * - DR-14
     - A placed count of 45,000 to 50,000 does not follow from 37,000 cells
       plus 15 to 30%, which is 42,600 to 48,100.
     - Low
     - ``LANES`` is chosen from the measured count. The synthesis with
       scan-ready flops gives 106,409 cells at ``LANES = 2`` and 64,022 at
       ``LANES = 1``, so ``LANES`` is 1.
     - Runs ``first_synthesis`` and ``lanes``, and the first placement with
       repair (placed count).

Second review
-------------

A second reading of the plan gave five more cases. Each was turned into a
directed part of ``+test=review_cases`` (``+part=`` selects one) and run on
the design as it stood. Only the invalidate case failed there.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-15
     - Cluster A's fill is still arriving when A ends early (an L1 error on
       line 0, a bad header or a short cluster) and its pins drop. If the
       slot were then free, the next miss B would take it, and A's late
       lines would land in B's slot.
     - High
     - None needed. A slot is a victim, invalid or not, only when no
       reservation or pin holds it and all 16 of its lines have arrived.
     - ``+test=review_cases +part=fill`` (each early end, with the L1
       holding A's remaining lines while two misses need a victim).
   * - DR-16
     - Software rewrites cluster C in memory and writes the invalidate
       command while a lane decodes C. The command skipped slots in use, so
       a request for C made after it hit the old copy.
     - High
     - The invalidate clears the valid bit of every slot at once, filling,
       reserved and pinned ones included. A slot in use keeps its data for
       the clusters that hold it and is freed only when its fill,
       reservations and pins have ended. *Interface*, section *Where
       requests meet*, gives the edge from which requests miss.
     - ``+test=review_cases +part=invalidate`` (filled and filling slots,
       the running cluster against the old image, later requests against
       the new one) and ``+test=registers``. Failed before the fix.
   * - DR-17
     - The aligner starts cluster N+2 early and writes its vertices into
       the vertex-store half that N's last triangles still read.
     - High
     - None needed. The aligner extracts for N+2 only after N's entry is
       released at N's last code, and its first write lands three cycles
       after that code's store read.
     - ``+test=review_cases +part=handover`` (full-size clusters whose last
       triangles reuse vertices 0 and 1, back to back and under tester
       backpressure).
   * - DR-18
     - A lane finishes its only cluster while the tester holds
       ``tst0_ready`` low. If the lane clock stopped with beats in the
       output FIFO, the tester would take the head beat again in every
       cycle.
     - High
     - None needed. The lane stays busy while the output FIFO holds a
       credit, so its gate stays open until two edges after the last beat
       is taken.
     - ``+test=review_cases +part=output`` (ready held low for 3,000 cycles,
       then taken at once or in single pulses; exact beat count and
       sequence).
   * - DR-19
     - A header with 3 vertices and 124 triangles and no reused vertex
       passes every header check. The second triangle takes vertex 3 from
       the sequential counter, and stale store contents would go out as
       good triangles.
     - High
     - None needed. A new vertex at or past ``vertex_count`` is a bad index
       (*Cluster format*, section *Errors*), so the cluster ends with one
       error beat after its first triangle.
     - ``+test=review_cases +part=counter`` and the model's own check of
       the case (``model/check_model.py``).

Review of release 1.1
---------------------

Reading release 1.1 as handed off gave two more findings: the power split
counted the SRAM load twice, and the bench left mutants alive. Each
surviving mutant of the default draw and of a second draw (``--seed 2``) was
simulated beside the unmutated RTL in all twelve runs (run record
*Surviving mutants*). The rows below give each cause once.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-20
     - The integrator budgets 96 blocks from the README's split, which
       gives the SRAMs 52.56 mW. Sign-off adds the specification's 4 and
       2 mW per macro to the views' own power, which already charges every
       clock edge (30.56 mW), so the SRAM load is counted twice.
     - Medium
     - The split for the chip budget counts the SRAMs at the
       specification's 22.00 mW (68.02 mW in all). The grid stays signed
       at the higher load, which the notes call conservative.
     - ``make signoff-checks`` (``check-power-ir`` prints both splits and
       each macro's share) and ``make checks-selftest`` (a missing macro,
       parts that do not add up).
   * - DR-21
     - A coordinate whose sum is exactly 0 at an ordinary scale. A broken
       zero detect turns it into a nonzero float and counts a range error,
       and no case had such a sum (second draw, mutant 6).
     - Medium
     - None needed in the RTL. A new case class gives zero sums on every
       axis at every corner.
     - ``+test=review_cases +part=zero``.
   * - DR-22
     - A counter passes 65,535. No run counted that far, so the carry into
       the upper half was never exercised.
     - Low
     - None needed in the RTL.
     - ``+test=l1_errors`` (``L1_ERRORS`` and ``L1_DROPPED`` read at and
       around 65,536). The carry at bit 28 (default draw, mutant 108) stays
       out of reach of a short run.
   * - DR-23
     - The lane's aligner and decoder read the cache in one cycle. The
       specification states round robin, but an arbiter that keeps the last
       winner (default draw, mutant 8) or always prefers the aligner
       (second draw, mutant 9) only moves beats and L1 requests by cycles,
       which no run checks.
     - Low
     - None needed in the RTL. The interface now states the round robin's
       unit order and, in its *Latency* section, two cases on fixed
       clusters P to T where the lane's reads meet, one served each way.
     - ``+test=review_cases +part=arbitration`` (case class 15). Both
       mutants are caught (runs ``arb_default`` and ``arb_seed2``).
   * - DR-24
     - A bad topology code while ``triangle_valid`` ignores the code error
       (default draw, mutant 19) might let a triangle out.
     - None
     - None needed. ``triangle_valid`` only enables the vertex-store read
       and loads the previous corners. The error beat has zero vertices and
       no range error, and the next cluster starts from zero corners.
     - ``+test=malformed`` (error beats and their fields). No port moves
       with the mutant in any run.
   * - DR-25
     - An anchor bit corrupted in the lane's anchor select (default draw,
       mutant 27, header bit 123 inverted at the select's input) might
       shift every vertex of a cluster.
     - None
     - None needed. Bit 123 is ``vertex_count[4]`` of header entry 0, and
       the select feeds only the ``anchor_z`` register, which takes bits
       95:64 of its output. The inverted bit drives nothing.
     - No port moves with the mutant in any run. The anchors are checked
       through the vertex coordinates that the bench compares with the
       model.
   * - DR-26
     - The draw's control score moved between runs of the same sources (18
       or 19 of 20).
     - Low
     - None in the project. The bench repeats exactly from its plusargs,
       but the default draw's control list differs between runs of the same
       sources, and a survivor of long-counter logic is drawn in some runs
       and not in others.
     - Run record *Surviving mutants*, section *Control score*.

Review of the clock recovery
----------------------------

The change of the clocking and scan plan for release 1.3 (leaf delay
window, scan order by tree leaf, hold cells, ``aclk`` advance) was reviewed
apart from its making, by working cases through the flow of commit a5820e4
and the specification text. The review found no fault of high severity.
The rows below give its findings and what the flow now does.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-27
     - A leaf that needs two or three delay cells. ``insert_buffer`` adds
       a number to the buffer's name, so the second cell found no load and
       only the first went in (60 of 68 buffers in run ``clock_trial``).
     - Medium
     - Each cell is inserted in front of the leaf's original loads, which
       chains them, and the tree stage stops when the count of
       ``leaf_delay`` cells differs from the count asked for.
     - Tree-stage logs of runs ``clock_run`` and ``release_1_3`` (62 asked
       and 62 placed in each).
   * - DR-28
     - Nothing measured the leaves after the last round and the final
       clock slew repair, which can upsize a delay cell and shorten it.
     - Medium
     - The tree stage prints the leaves' spread after the slew repair.
       The routed skew is measured by ``make reports`` and recorded against
       its target, not stopped on, since a miss is listed with its cause.
     - ``scripts/report_clocks.tcl`` in runs ``clock_run`` and
       ``aclk_trim`` (run record *Clock tree and hold repair*).
   * - DR-29
     - The reorder kept each chain's first flop but not its last: the hop
       into each lockup latch grew from under 1 um to 129 to 144 um, and
       the last flop moved up to 152 um from its scan output.
     - Medium
     - The branch of the chain's last flop comes last at every level of
       the order, so the last flop stays beside its latch or output
       buffer; the stage stops if a chain would end on another flop.
     - Run ``x4`` at the global route: latches 0.8 to 1.5 um from their
       launching flops; ``check-scan`` and the floorplan check's chain count
       in ``make signoff-checks``.
   * - DR-30
     - The SRAM leaves were brought to the window's middle, later than the
       specification's "a little before the registers", which costs hold
       buffers on every SRAM input and gains no setup.
     - Medium
     - An SRAM's own buffer is brought only 4 ps into the window.
     - ``scripts/report_sram_clocks.tcl`` in ``make reports``.
   * - DR-31
     - The specification said one or two delay buffers, every leaf, and a
       kept chain end, which the flow of a5820e4 did not match.
     - Medium
     - The specification states up to three buffers, the SRAMs' smaller
       delay and the kept last flop; a leaf driven by anything but a buffer
       is named in the log and left alone.
     - Reading of *Clocks and modes* and *Scan* against ``flow/cts.tcl``
       and ``flow/scan_order.tcl``.
   * - DR-32
     - ``HB4xp67`` takes about 80 ps at SS, so hold repair backs out of a
       path with less setup slack than that, where ``BUFx2`` would fit; its
       capacitance limit is 23 fF.
     - Low
     - A second hold repair with the plain buffers follows each repair
       with the hold cells.
     - Sign-off's slack, electrical, DRC and LVS checks in run
       ``clock_run``; 139 ``BUFx2`` and 2,076 ``HB4xp67`` among its 2,215 hold
       buffers.
   * - DR-33
     - ``ACLK_LEAD`` of 68 ps moves ``aclk`` hold and setup by about
       28 ps at SS, and the check of the two trees' match reads only the
       functional mode.
     - Low
     - None in the check; the shift mode's offset is measured by
       ``make reports`` and trimmed by the ECO stage (``ACLK_ECO_ADVANCE``).
     - ``check-clock-insertion``; run record *Clock tree and hold repair*,
       section *Shift skew*.
