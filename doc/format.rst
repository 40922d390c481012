Cluster format and decoding
===========================

A cluster is one 1 KB block in the L1 address space. It is fetched as sixteen
64-byte lines and decoded into up to 124 triangles. This chapter gives the
format bit by bit and the result that you get for every input, good or bad.
The reference model computes exactly these rules.

Bit numbering
-------------

The cluster's byte address is ``{cluster_id, 10'b0}``. Line ``k`` (0 to 15) is
the line at ``l1_req_addr = {cluster_id, k[3:0]}``. Within a line, byte 0 is
``l1_rsp_data[7:0]``. Slot bit ``b`` (0 to 8191) is bit ``b % 512`` of line
``b / 512``. Every multi-bit field below is stored with its least significant
bit at the lowest slot bit.

Header
------

The header occupies slot bits 0 to 255, the lower half of line 0.

======== ==================== ======================================================
Bits     Field                Meaning
======== ==================== ======================================================
31:0     ``anchor_x``         Signed integer anchor of x
63:32    ``anchor_y``         Signed integer anchor of y
95:64    ``anchor_z``         Signed integer anchor of z
103:96   ``scale``            Signed power-of-two scale, -128 to 127
108:104  ``width_x``          Offset width of x in bits, 0 to 20
113:109  ``width_y``          Offset width of y in bits, 0 to 20
118:114  ``width_z``          Offset width of z in bits, 0 to 20
125:119  ``vertex_count``     Number of vertices, 1 to 64
132:126  ``triangle_count``   Number of triangles, 1 to 124
145:133  ``topology_offset``  Slot bit at which the topology stream starts
156:146  ``topology_bits``    Length of the topology stream in bits
255:157  reserved             Ignored
======== ==================== ======================================================

The header is good when all of these hold:

* ``width_x``, ``width_y`` and ``width_z`` are each at most 20;
* ``vertex_count`` is 1 to 64;
* ``triangle_count`` is 1 to 124;
* ``topology_offset`` is at least 256, and ``topology_offset + topology_bits`` is
  at most 8192.

A cluster whose header is not good ends at once with one error beat (see
`Errors`_), and no vertex of it is written.

Vertex offsets
--------------

Let ``S = width_x + width_y + width_z``. Vertex ``i`` (0 to ``vertex_count - 1``)
starts at slot bit ``256 + i * S``. Its x offset is the ``width_x`` bits from
there, y follows, then z. An axis of width 0 has offset 0. Offsets are unsigned.
The last vertex ends at most at bit 4095, so vertices lie in lines 0 to 7.

The bit aligner stores each vertex as the 64-bit word ``{4'b0, z, y, x}``, each
offset zero-extended to 20 bits.

Topology stream
---------------

The stream starts at slot bit ``topology_offset``. Stream position ``p`` is slot
bit ``topology_offset + p``. Code ``k`` starts at position ``p_k``, with
``p_0 = 0``. A code holds:

========================= ============ ==============================
Stream bits               Field        Meaning
========================= ============ ==============================
``p+1 : p``               ``strip``    Strip code (table below)
``p+2``                   ``reuse``    1 when an index follows
``p+8 : p+3``             ``index``    Vertex index, present on reuse
========================= ============ ==============================

A code is 3 bits long without reuse and 9 bits with it, and
``p_{k+1} = p_k + length``. Code ``k`` overruns the stream when
``p_k + 3 > topology_bits``, or when its reuse bit is 1 and
``p_k + 9 > topology_bits``. A code that overruns forms no triangle, whatever
its indices. The decoder parses exactly ``triangle_count`` codes.
Stream bits after the last code are ignored.

Strip codes
-----------

The decoder keeps the previous triangle ``(a, b, c)`` and a sequential vertex
counter ``n``. At the start of each cluster ``(a, b, c) = (0, 0, 0)`` and
``n = 0``. Each code names one new vertex ``N``: the code's ``index`` when
``reuse`` is 1, otherwise ``n``, after which ``n`` increments.

====== ============ ========================== =========================================
Code   Name         Triangle                   Notes
====== ============ ========================== =========================================
0      ``restart``  ``(n, n+1, N)``            ``n`` advances by 2 before ``N`` is taken
1      ``edge_bc``  ``(c, b, N)``              Shares edge b-c of the previous triangle
2      ``edge_ca``  ``(a, c, N)``              Shares edge c-a
3      ``edge_ab``  ``(b, a, N)``              Shares edge a-b
====== ============ ========================== =========================================

The counter ``n`` does not wrap, so a corner of 64 or more is always a bad
index. So ``restart`` without reuse gives ``(n, n+1, n+2)`` and advances ``n`` by 3,
and with reuse gives ``(n, n+1, index)`` and advances ``n`` by 2. The triangle
just made becomes ``(a, b, c)`` for the next code.

Triangle ``k`` of the output is the triangle of code ``k``. Its corner 0 is
the first index above, corner 1 the second and corner 2 the third.

Dequantization
--------------

Each of the nine coordinates of a triangle is computed from the header's
anchor ``A`` and ``scale`` and the vertex's offset ``O`` of that axis:

1. Form the exact signed sum ``V = A + O`` (33 bits).
2. If ``V = 0``, the result is ``0x00000000`` (+0.0). This is not an error.
3. Otherwise let ``s`` be the sign of ``V`` and ``M = |V|``, and let ``e`` be
   the position of the most significant 1 of ``M`` (0 to 31).
4. Round ``M`` to 24 significant bits with round to nearest, ties to even. If
   the rounding carries out, the significand becomes ``1.0`` and ``e``
   increments.
5. The biased exponent is ``E = 127 + e + scale``.
6. If ``E >= 255`` the coordinate overflows, and the result is infinity of sign
   ``s`` (``0x7F800000`` or ``0xFF800000``).
7. If ``E <= 0`` the coordinate underflows, and the result is zero of sign
   ``s`` (``0x00000000`` or ``0x80000000``). No subnormal is produced.
8. Otherwise the result is ``{s, E[7:0], fraction[22:0]}``.

An overflow or underflow is a range error. It does not end the cluster: the
triangle is sent with the values above, and the range error counter counts
each triangle that has at least one such coordinate.

A vertex output is 96 bits, ``{z, y, x}``, with x in bits 31:0.

Errors
------

A cluster ends with exactly one error beat in these cases, checked in this
order for each line that a lane reads:

=================== ============================================================ =================== ============================
Error               Cause                                                        Triangles sent      Counter
=================== ============================================================ =================== ============================
L1 error            A line of the cluster was read from a slot whose error bit   Any prefix          ``L1_ERRORS`` counts the
                    is set                                                                           response beats instead
Header error        The header is not good                                       None                ``HEADER_ERRORS``
Bad index           A triangle of code ``k`` has an index at or past             Triangles 0 to k-1  ``TOPOLOGY_ERRORS``
                    ``vertex_count``
Stream overrun      Code ``k`` would end past ``topology_bits``                  Triangles 0 to k-1  ``TOPOLOGY_ERRORS``
=================== ============================================================ =================== ============================

The error beat has ``tstN_error`` and ``tstN_last`` set, all three vertex
fields 0, and ``tstN_triangle`` equal to the number of triangles of that
cluster sent before it. A cluster that ends without an error sends exactly
``triangle_count`` beats, and the last has ``tstN_last`` set.

A cluster that ends with an L1 error is counted in neither ``HEADER_ERRORS``
nor ``TOPOLOGY_ERRORS``.

An L1 error is seen by a lane only when it reads a line of the slot after the
slot's error bit is set. When the failing line is one that the cluster needs
(line 0, a line that holds a vertex bit, or a line that holds a stream bit of
a code up to and including the one that ends the cluster), the lane reads it after the error bit is set and the cluster
ends with an error beat. When the failing line is one that the cluster does
not need, the cluster can end either way. The triangles sent before an L1
error beat are always the cluster's correct leading triangles.
