Surviving mutants
=================

The bench of release 1.1 caught 26 of the 30 mutants drawn over all modules
and 18 or 19 of the 20 drawn in control logic, above the bars of 26 and 14.
This record gives each survivor of the default draw and of a second draw
(``--seed 2``), its cause, and the test that now answers it. The RTL and the
draws were not changed.

Method
------

Both draws were run on the sources of commit 2500b8a with
``signoff run signoff/hendaye_tcd.toml --only mutants`` (runs ``m1`` and
``m2``, 7 threads each, 272 s and 270 s). Each survivor was then simulated
beside the unmutated RTL in all twelve bench runs, with the mutated netlist
that the run wrote and a wrapper that compares every output port at every
``clk`` edge (the tester's data fields only while ``tst0_valid`` is 1). The
wrapper is a one-off diagnostic and is not part of the repository. A
survivor that moves no port in any run is not reached by the bench. One that
moves ports without failing a run is reached but not checked.

=========== ======= ============================================ ========================================
Draw        Number  Mutant                                       Ports moved in the twelve runs
=========== ======= ============================================ ========================================
default     8       arbiter priority, ``read_grant | (read_grant in 8 runs: beats, L1 requests,
                    - 1)`` bit 1 inverted                        ``req_ready``, register reads
default     9       victim count, ``lookup_valid_q`` stuck at 1  none
default     19      ``triangle_valid``, ``~code_error`` stuck    none
                    at 1
default     27      anchor select, header bit 123 inverted       none
default     97      ``fetch_slot`` loaded in every fetcher state none
default     108     ``L1_ERRORS`` upper half, bit 12 stuck at 0  none
                    in the carry sum
seed 2      6       dequantizer of corner 0, y: zero detect,     none
                    ``~normalized[31]`` stuck at 0
seed 2      9       arbiter priority, ``read_grant[1]`` stuck at in 5 runs: L1 requests, ``req_ready``
                    1 in ``read_grant - 1``
seed 2      13      ``u_reset_any`` output stuck at 1            none
seed 2      93      decoder busy without its fetcher term        none
seed 2      106     ``line_next`` reset value bit 0 inverted     none
seed 2      109     ``rd_slot`` loaded while a read is pending   none
=========== ======= ============================================ ========================================

Survivors that no test can reach
--------------------------------

Eight survivors move no port in any run, and reading the RTL shows why no
test from the ports can reach them:

- Default 19 (``triangle_valid``). The signal only enables the vertex-store
  read and loads the decoder's ``previous`` corners. The beat itself comes
  from ``code_valid`` and ``code_error``, an error beat has its vertex
  fields forced to 0 and is not counted in ``RANGE_ERRORS``, an error code
  is always the cluster's last, and the next cluster's first code takes its
  corners from 0 rather than ``previous``. With the mutant, a bad code makes
  one extra store read that no output uses. No triangle goes out on a bad
  code; ``+test=malformed`` and ``+test=review_cases`` check the error beats.
- Default 27 (anchor select). Bit 123 of the 628-bit select input is
  ``vertex_count[4]`` of header entry 0. The select feeds only the ``anchor_z``
  register, which takes bits 95:64 of its output, so the inverted bit drives
  nothing (``_0093_`` and ``_0868_`` in the run's ``mutated.v``). No anchor
  bit is changed.
- Default 9 (victim count). ``req_ready`` falls when fewer slots are free
  than the lookups could need. With one lane at most 8 reservations, 2 pins
  and one filling slot are held, so at least 5 of 16 slots stay free
  (*Interface*, section *Cluster request*) and both the true count (at most
  3) and the mutant's (at most 3) leave ``req_ready`` high.
- Default 97 (``fetch_slot``) and seed-2 109 (``rd_slot``). The fetcher takes
  the slot of its entry when it starts, and that entry is not reloaded until
  the cluster's last beat frees it, after the fetcher has left it. Loading it
  again in every state, or while a read is pending, loads the same value.
- Seed-2 106 (``line_next`` reset value). ``line_next`` is read only in the
  fetcher's active state, and the fetcher loads it in the idle state before
  it gets there.
- Seed-2 93 (decoder busy). The lane's busy also holds the aligner's
  ``entry_used`` bits, which stay set from dispatch to the cluster's last
  beat, and the fetcher works only on an entry in use.
- Seed-2 13 (gates forced open during a reset). During a core reset the
  cache's own reset already forces every gate enable. The term matters only
  during an AXI reset alone, when the forced clocks load registers without a
  reset whose outputs have no meaning while ``tst0_valid`` is 0.

Default 108 is the carry input at bit 28 of ``L1_ERRORS``. Only 2^28 L1
errors reach it, far beyond a bench run.

Tests added
-----------

==================== ================================== =====================================================
Survivor             Test                               What it checks
==================== ================================== =====================================================
seed 2, 6            ``+test=review_cases +part=zero``  Six new clusters (case class 14) whose first triangle
                                                        sums to exactly 0 on every axis at every corner, at
                                                        scales 0, 5, -5, 20 and -20, as misses and hits, with
                                                        the tester always ready and 60% ready. Every
                                                        coordinate must be +0.0 and ``RANGE_ERRORS`` must not
                                                        move. The mutant gives 0x3F800000 for y of corner 0.
default, 108         ``+test=l1_errors``                ``L1_ERRORS`` and ``L1_DROPPED`` read by AXI at 65,534
(carry below it)                                        to 65,538 and at 65,600, with every counter checked
                                                        there. Seen to fail with the carry into either upper
                                                        half removed. The carry at bit 28 stays out of reach.
==================== ================================== =====================================================

Control score
-------------

The control score moved between sign-off runs of release 1.1 (18 or 19 of
20). The draw moves, not the bench. Five runs of the default draw on the
sources of commit 2500b8a (the same ``rtl.json`` byte for byte, two of them
into the same output folder) and the last three sign-off runs of the same
RTL gave three different control lists. They agree up to number 105 and
differ in which of three event-counter mutants they hold:

=========================================== =========================================== =========
Runs                                        Numbers 106 to 109                          Control
=========================================== =========================================== =========
``m1`` again, ``h0a``, ``release11_clean``  counter increment, counter reset, aligner,  19 of 20
                                            AXI read data
``m1``, ``m_default``, ``ecofix``,          aligner, AXI read data, counter carry at    18 of 20
``release_1_2``, ``release_1_3``            bit 28 (survives), output FIFO
(``--record``)
``h0b``, ``release12_clean``,               aligner, AXI read data, output FIFO,        18 of 20
``release_1_3`` (``--release``)             decoder ``request_open`` (survives)
=========================================== =========================================== =========

Three runs of the second draw gave the same list each time. The bench
repeats: sign-off runs each bench run twice (once more with
``+verilator+rand+reset+1``), and every log of the twelve runs was the same
in both runs of the default draw, wall times aside. With the new tests the
control score still depends on which list a run draws, because the bit-28
carry survives whenever it is drawn. The draw is sign-off's own, and the
project does not change it.

Survivors that a test reaches but no run checked
------------------------------------------------

Default 8 and seed-2 9 change the arbiter's order when the lane's aligner
and decoder read the cache in one cycle: the first keeps priority with the
last winner, the second always prefers the aligner. The interface stated
round robin, but it fixed latencies only for the cases of its *Latency*
section, and there the two reads never become eligible in one cycle, so
both mutants gave the same figures. Where reads meet (misses back to back
while lines arrive) they move beats, L1 requests and ``req_ready`` by a few
cycles, within the ordering rules, which was all that the bench checked
there.

Commit d0394d7 answers both with two fixed-layout cases in which the reads
meet, and the interface's *Latency* section now states their latencies and
the order of the round robin (*Where requests meet*). Five clusters P to T
(case class 15, 155 cases in all) are made resident and then requested back
to back on one idle lane, with the L1 ready and a latency of 3:

- P, Q and R: R's header read meets a stream read of Q just after a grant
  to the decoder, so round robin serves the aligner first. The last beats
  of P, Q and R come 33, 47 and 89 edges after P's request. A mutant that
  keeps the decoder's priority gives R's last beat at 90.
- S, T and nine more S: S's third stream line meets T's line 1 just after
  the grant of T's header read, so round robin serves the decoder first.
  Requests 2 to 9 are accepted 1 to 8 edges after the first, request 10 at
  80 and request 11 at 156. Both arbiter mutants give 155 for request 11.

In run ``arb_default`` (``--only lock,design,bench,mutants,coverage`` on
commit d0394d7) the default draw's mutant 8 is caught, and in run
``arb_seed2`` (``--only mutants --seed 2``) the second draw's mutant 9 is.
The two cases' latencies were measured on the unmutated RTL and then
written into the interface; no timing model predicts them independently.

The control mutant on ``request_open`` in ``release_now`` (drawn in
``h0b`` and ``release12_clean``) delays a fetcher's pin release when it
reaches its done state while prefetching. It moves no port in any run, and
the only visible effect would be whether a request that meets a slot with an
L1 error just before its last pin drops hits the slot or fetches again,
which the interface leaves to the cycle of that drop. It stays open: no
test can separate it without a bound in the interface on that pin release.

Scores
------

============================== ==================== ========================== ==========================
Draw                           Before (2500b8a)     After (6c0357e)            After (d0394d7)
============================== ==================== ========================== ==========================
Default, all modules           26 of 30             26 of 30                   27 of 30 (every run)
Default, control               18 or 19 of 20       18 or 19 of 20             19 of 20 (``arb_default``);
                               \                    (``release_1_2``)          18 of 20 with the bit-28
                                                                               carry (``release_1_2_1``)
Second (``--seed 2``), all     27 of 30             28 of 30 (``m2_new``)      29 of 30 (``arb_seed2``)
Second (``--seed 2``), control 17 of 20             17 of 20                   17 of 20
============================== ==================== ========================== ==========================

The survivors at commit d0394d7 are default 9, 19, 27 and 97 (and 108 or
``request_open`` when the draw holds them) and seed-2 13, 93, 106 and 109,
each traced above to a cause that no test from the ports can reach.

Run late_select
---------------

Commit 30c7e88 changed the cluster cache and the fill engine, so the
default draw holds a different list. In the ``--record`` sign-off of run
``late_select`` it caught 27 of 30 mutants over all modules and 19 of 20
in control. Three of the four survivors are the default draw's 19, 27 and
97 above, now numbered 20, 28 and 98, with the same expressions and the same
change. The fourth, number 10, inverts ``take_valid`` in the victim count
of the request queue's ready (``victims_idle``), the expression of the
former default 9. It was traced by reading the RTL, not by a simulation
beside it: the count is at most 2 with the mutant and without it, and 3
with this cycle's accept, while with one lane at least 5 of
16 slots stay free (*Interface*, section *Cluster request*), so the slot
term never lowers ``req_ready`` either way, as for the former default 9.

Run owed_tags
-------------

Commit fe3ba99 changed the fill engine and the cluster cache again, so the
default draw holds another list. In both sign-off runs of ``owed_tags``
(``--record`` and ``--release``) it caught 28 of 30 mutants over all
modules and 19 of 20 in control. The survivors are the expressions traced
above: number 20 is the former default 19 (``~code_error`` stuck at 1 in
``triangle_valid``), 27 the former default 27 (header bit 123 in the
anchor select) and 97 the former default 97 (``fetch_slot`` loaded in the
idle state). A run of ``--only lock,design,bench,mutants,coverage`` on
commit c3fc6fd drew the bit-28 carry of ``L1_ERRORS`` (number 109) as well
and scored 18 of 20 in control.
