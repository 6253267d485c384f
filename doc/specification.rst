Strawberry-TMU specification
============================

Strawberry-TMU is the cube-map addressing and bilinear filter unit of one texture unit. For each
shader sample it takes an FP32 direction, finds the cube face and the texel position on that face,
picks one mip level for the sample's 2x2 quad and sends the sample's four bilinear taps to the cache
controller. Once the controller has made the texels resident, it returns a grant, and the unit reads
the four texels from its own 8 KB texel store and blends them into a 64-bit RGBA result. The unit
filters one sample per cycle, so a quad takes four cycles. It is closed as one flat ASAP7 hard macro
at 1.0 GHz and placed 256 times on the GPU (64 shader clusters with four texture units each), so its
area and leakage count 256 times over.

The unit has two pipelines that meet only through the cache controller::

    front end                         cache controller
       |                             ^      |        |
       | req_*                  tap_*|      | gnt_*  | fill_*
       v                             |      v        v
    address pipeline ----------------+   filter pipeline
    face select, reciprocal,             slot arbiter, texel store,
    projection, quad LOD,                read crossbar, filter,
    taps and seams                       result FIFO
                                                |
                                                v res_*
                                            front end

The address pipeline runs from the sample request to the tap request, the filter pipeline from the
grant to the result. We keep no state for a sample between its tap request and its grant, because
the controller hands back everything the filter needs: the store slot of each tap, the weights and
the corner flags. The ports, handshakes, latency definition, reset behaviour and the rules that bind
the neighbours are in ``doc/interface.rst``. What the texture-processor integrator needs is
collected in ``doc/integration.rst``.

Our sampler follows the usual organisation described in *A trip through the Graphics Pipeline
2011*, part 4 (texture samplers). Face selection, projection and the conversion to fixed-point texel
coordinates with fraction bits are in its section "Anatomy of a texture request", and the small
texel cache that holds decoded texels is in its section "Texture cache". The bilinear weights are
those of *Core Optimizations of an Embedded 2D Graphics Engine: Rasterization and Texture
Mapping*, section 3.3 (bilinear filtering).


Address pipeline
----------------

A sample goes through these stages. The cycle column counts from the cycle in which the request
is accepted (cycle 0), for the first sample of a quad whose four requests arrive back to back.

.. list-table::
   :header-rows: 1
   :widths: 18 8 10 64

   * - stage
     - cycles
     - ends in
     - work
   * - request
     - 1
     - 1
     - capture, quad framing, descriptor read (the whole entry in one cycle)
   * - face select
     - 1
     - 2
     - flush, magnitude keys, major axis, face, sc, tc, ma
   * - reciprocal
     - 5
     - 7
     - exact truncated 24-bit reciprocal of the major axis mantissa
   * - projection
     - 3
     - 10
     - two 24x24 multiplies, alignment, U and V at level 0
   * - quad wait
     - 1 + 3
     - 14
     - write into the sample FIFO, then wait for position 3
   * - quad LOD
     - 6
     - 20
     - seam move, differences, squares, larger length, half log2, bias, clamp, level
   * - tap generator
     - 3
     - 23
     - shift to the level, x0, y0, fractions, edge test, seam remap, corner flag
   * - tap output
     - 1
     - 24
     - two-entry skid buffer driving ``tap_*``

Each sample of a whole quad sent back to back therefore reaches the tap port 24 cycles after its
request, against the limit of 26. We keep the two spare cycles for timing fixes. The exact latency
rules for other arrival patterns are in ``doc/interface.rst``.

Projected samples wait in a 16-entry sample FIFO while their quad's positions go through the LOD
stages. They leave it one per cycle, a quad's first sample as soon as the quad's level is known and
the others right behind it. A level that comes out of the LOD stages while samples of earlier quads
still stand ahead of its first sample waits in a three-entry level queue.

The plan sized the FIFO at 16 from a steady flow of 3 + 6 + 1 = 10 samples. In fact the FIFO
never holds more than 9 samples and the level queue never more than 3 levels, whatever the
order of positions. We know this by argument and from an exhaustive search of a cycle model of the
framing, the LOD stages and the FIFO over every input order (31,468 reachable states). The search
can be repeated with ``python3 model/fifo_bound.py``, which exits with an error if either bound is
exceeded. The FIFO therefore needs no full check and never holds up the stages ahead of it, so
only backpressure from ``tap_ready`` stops the address pipeline. It also means that 7 of the 16
entries are never used. That is 336 flops (48 bits each) in every instance, a known cost of the
plan's sizing that we keep.

Quad framing
~~~~~~~~~~~~

``req_quad`` gives the position of a sample inside its quad: 0 top left, 1 top right, 2 bottom left
and 3 bottom right. The front end sends each quad whole, positions 0 to 3 in order, even where some
of its pixels lie outside the primitive. The request stage still frames quads on its own, so that
any order gives one tap request per accepted request, in request order.

A new quad opens on the first request after a core reset, on the request after a position 3, and on
any request whose position is not above the previous request's position. A quad closes on position
3, or when the next request opens a new quad. An open quad therefore waits for its next request.
Each position has a present bit, and a position that was not sent is absent. For example, the
positions 0, 1, 1, 2, 3 form the quads {0, 1} and {1, 2, 3}, and the second quad has no position 0.

The first request of a quad reads descriptor entry ``req_desc`` once. That entry and that index
serve all samples of the quad, and ``req_desc`` of the later requests is ignored. An APB write
therefore cannot split a quad, and each quad uses the old or the new entry whole. In the rest of
this document L is the quad's ``log2_size`` (a value above 10 is used as 10), and ``S = 2^L * 256``
is the face width in units of the projected coordinates.

Face select
~~~~~~~~~~~

An FP32 component has sign s, biased exponent E and fraction f. A component with E = 0 (zero or
denormal) is flushed to zero. Its magnitude key is bits [30:0] of the word, or 0 after flushing, and
keys are compared as unsigned integers.

A direction is invalid when any component has E = 255 (infinity or NaN), or when all three keys are
zero. An invalid sample is placed on face 0 (+X) at the exact face centre, ``U = V = 2^(L+7)``, and
from then on it is treated like any other sample of face 0, in the quad LOD too.

For a valid direction the major axis is x if ``|x| >= |y|`` and ``|x| >= |z|``, else y if ``|y| >=
|z|``, else z. Ties therefore go to x, then y. The face number is 2 times the axis (x 0, y 1, z 2)
plus the sign bit of the major component. ma is the major component, and sc and tc come from this
table:

.. list-table::
   :header-rows: 1

   * - face
     - number
     - sc
     - tc
   * - +X
     - 0
     - -z
     - -y
   * - -X
     - 1
     - +z
     - -y
   * - +Y
     - 2
     - +x
     - +z
   * - -Y
     - 3
     - +x
     - -z
   * - +Z
     - 4
     - +x
     - -y
   * - -Z
     - 5
     - -x
     - -y

Reciprocal and projection
~~~~~~~~~~~~~~~~~~~~~~~~~

``M_ma = {1, f_ma}`` is the 24-bit mantissa of ma. The reciprocal stages compute

::

    R = floor((2^47 - 1) / M_ma)

exactly, a 24-bit value in [2^23, 2^24 - 1]. The projection treats sc and tc alike. For sc with
mantissa ``M_sc`` (0 when sc is flushed), biased exponent ``E_sc`` and sign sigma (+1 or -1):

::

    P = M_sc * R                      48-bit product
    k = L + 7 + E_sc - E_ma - 47
    U = floor(2^(L+7) + sigma * P * 2^k)

``P * 2^k`` is not rounded, so the reciprocal and the final floor are the only truncations. U is the
texel coordinate at level 0 with 8 fraction bits (texel coordinate U / 256). It is 18 bits wide and
``0 <= U < 2^(L+8)``, because ``|sc| <= |ma|`` and the truncated reciprocal keeps ``P * 2^k`` below
``2^(L+7)``. V is computed from tc in the same way. Because floor rounds towards minus infinity, a
negative sc too small to move U by a whole step still gives ``U = 2^(L+7) - 1``, one step below the
centre, while a zero sc gives the centre.

Worked example. Take the direction (0.998046875, -0.25, 1.0) with a 1024 face (L = 10).

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - step
     - value
   * - words x, y, z
     - 0x3F7F8000, 0xBE800000, 0x3F800000
   * - keys
     - 0x3F7F8000, 0x3E800000, 0x3F800000, so the major axis is z
   * - face
     - 4 (+Z), sc = +x = 0.998046875, tc = -y = +0.25, ma = 1.0
   * - reciprocal
     - M_ma = 0x800000, R = 0xFFFFFF
   * - U
     - M_sc = 0xFF8000, E_sc = 126, E_ma = 127, k = -31, P = 0xFF7FFF008000, P * 2^k = 130815.992,
       U = floor(131072 + 130815.992) = 261887 (0x3FEFF)
   * - V
     - M_tc = 0x800000, E_tc = 125, k = -32, P * 2^k = 32767.998, V = 163839 (0x27FFF)
   * - texel coordinates at level 0
     - 1022.996, 639.996

Exact division would give U = 261888. The truncated reciprocal (0xFFFFFF in place of 2^24) puts U
one step lower, and the model reproduces this bit for bit.

Quad LOD
~~~~~~~~

The quad LOD uses the projected (face, U, V) of positions 0, 1 and 2. Position 3 takes no part. The
x pair is positions 0 and 1, the y pair positions 0 and 2. Positions 1 and 2 are first brought into
position 0's face frame. A sample on position 0's face is used as is. A sample on an adjacent face
is unfolded across the common edge into position 0's plane with the seam move table below, which is
exact in integers. A sample on the opposite face is not moved. Each pair then gives a squared length
Q:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - pair
     - Q
   * - both present, same or adjacent faces
     - ``du^2 + dv^2``, exact, with du and dv the differences in position 0's frame
   * - both present, opposite faces
     - ``S^2``, one face width
   * - a position absent
     - 0

Two points on opposite faces are always at least one face width apart, so an opposite pair counts as
that distance, and the quad takes the coarse level it needs. The level follows from
``N = max(Qx, Qy)``, an integer of up to 42 bits:

::

    if N = 0:   level = lo
    e          = floor(log2 N)                     position of the leading one
    f3         = bits e-1 to e-3 of N, a bit below bit 0 counting as 0
    lambda     = 8*e + f3 - 128                    1/16 level, signed
    lambda_b   = lambda + bias                     bias sign-extended, 1/16 level
    hi         = min(max_level, L)
    lo         = min(min_level, hi)
    lambda_c   = min(max(lambda_b, 16*lo), 16*hi)
    level      = (lambda_c + 8) >> 4               nearest level, ties up

N is in units of 1/65536 square texel, so lambda is half of log2 N with a three-bit piecewise-linear
mantissa, less the 8 levels that the 16 fraction bits of N stand for. An opposite pair gives
``lambda = 16*L``, the level whose size is one texel.

Worked example across a seam. A 1024 face (L = 10) with min_level 0, max_level 10 and bias 0, and a
quad that straddles the edge between +Z and +X:

.. list-table::
   :header-rows: 1
   :widths: 10 34 12 22 22

   * - position
     - direction (x, y, z)
     - face
     - U
     - V
   * - 0
     - (0.998046875, -0.25, 1.0)
     - 4 (+Z)
     - 261887
     - 163839
   * - 1
     - (1.0, -0.25, 0.9990234375)
     - 0 (+X)
     - 128
     - 163839
   * - 2
     - (0.998046875, -0.251953125, 1.0)
     - 4 (+Z)
     - 261887
     - 164095
   * - 3
     - (1.0, -0.251953125, 0.9990234375)
     - 0 (+X)
     - 128
     - 164095

Position 1 lies on +X, which meets +Z at +Z's +s edge, so the seam move gives ``U' = U + S = 128 +
262144 = 262272`` and ``V' = V = 163839``. The x pair then has du = 385 and dv = 0 (1.50 texels), so
Qx = 148225. The y pair is on one face with du = 0 and dv = 256 (one texel), so Qy = 65536. N =
148225 = 0b100100001100000001 has its leading one at e = 17 and f3 = 0b001, so lambda = 136 + 1 -
128 = 9 (0.5625 level, against 0.589 for the exact value). The level is (9 + 8) >> 4 = 1. Without
the seam move the x difference would be -261759 and the quad would take level 10, and with the x
pair left out it would take level 0.

Tap generation
~~~~~~~~~~~~~~

At level lv the level has ``n = 2^(L - lv)`` texels along each edge. For each sample:

::

    u  = U >> lv,  v = V >> lv                 still 8 fraction bits, truncated
    x0 = (u - 128) >> 8                        arithmetic shift, so x0 is in [-1, n - 1]
    frac_x = (u - 128) & 255
    x1 = x0 + 1                                y0, frac_y and y1 alike

The taps are (x0, y0), (x1, y0), (x0, y1) and (x1, y1), in that order. A tap with ``0 <= x < n`` and
``0 <= y < n`` is inside and keeps the sample's face. A tap past one edge only moves to the adjacent
face with the tap remap table below, and the texel centre maps to a texel centre. A tap past two
edges at once is the corner tap. Its missing bit is set, it keeps the sample's face, and x and y are
clamped to [0, n - 1]. A sample has at most one corner tap, and its weights are still sent. The tap
request carries ``tap_level = lv``, ``tap_frac_x = frac_x``, ``tap_frac_y = frac_y`` and the quad's
descriptor index in ``tap_desc``.

In the worked example the quad takes level 1, so n = 512. Position 1 has u = 64 and v = 81919, so
x0 = -1 with frac_x = 192, and y0 = 319 with frac_y = 127. Its taps are:

.. list-table::
   :header-rows: 1

   * - tap
     - texel on +X
     - where it lands
   * - 0
     - (-1, 319)
     - past the -s edge, face 4 (+Z), texel (511, 319)
   * - 1
     - (0, 319)
     - inside, face 0, texel (0, 319)
   * - 2
     - (-1, 320)
     - past the -s edge, face 4 (+Z), texel (511, 320)
   * - 3
     - (0, 320)
     - inside, face 0, texel (0, 320)

The tap request is ``tap_face = 0x104``, ``tap_x = 0x001FF001FF``, ``tap_y = 0x501404FD3F``,
``tap_level = 1``, ``tap_frac_x = 0xC0``, ``tap_frac_y = 0x7F`` and ``tap_missing = 0``.

Cube seams
~~~~~~~~~~

Face f has outward normal n_f (its major axis with its sign) and the in-face axes a_f and b_f of the
face table, so that ``sc = p . a_f`` and ``tc = p . b_f`` for a point p on the face. We take p on
the unit cube (``p . n_f = 1``), so the face coordinates ``s = p . a_f`` and ``t = p . b_f`` run
from -1 to 1, and ``U = (s + 1) * S / 2``, ``V = (t + 1) * S / 2``. A point p of an adjacent face g
is unfolded into face f's plane by ``s' = 2 - p . n_f`` when ``n_g = +a_f``, or ``s' = p . n_f - 2``
when ``n_g = -a_f``, with ``t' = p . b_f``. Across the -t and +t edges the roles of s and t swap.
The tap remap is the inverse map, applied to the tap's texel centre (x + 1/2, y + 1/2).

The tables below follow from that geometry. The model derives them in exact integer arithmetic,
checks each entry by a round trip through 3D points, and prints them, and the RTL holds the printed
tables. The edges of a face are -s (the U = 0 side, x < 0), +s (the U = S side, x >= n), -t (y < 0)
and +t (y >= n).

.. list-table:: Adjacent face across each edge
   :header-rows: 1

   * - face
     - -s
     - +s
     - -t
     - +t
   * - 0 +X
     - 4
     - 5
     - 2
     - 3
   * - 1 -X
     - 5
     - 4
     - 2
     - 3
   * - 2 +Y
     - 1
     - 0
     - 5
     - 4
   * - 3 -Y
     - 1
     - 0
     - 4
     - 5
   * - 4 +Z
     - 1
     - 0
     - 2
     - 3
   * - 5 -Z
     - 0
     - 1
     - 2
     - 3

The seam move takes (U, V) of a sample on the adjacent face g across edge e of position 0's face f
into f's frame, as (U', V'). U' and V' are signed and lie in [-S, 2S]. The upper end is reached,
for example by position 0 on -Y and a sample on +X at V = 0, so 21 bits cover L = 10.

.. list-table:: Seam move (U', V') for the quad LOD
   :header-rows: 1

   * - f
     - across -s
     - across +s
     - across -t
     - across +t
   * - 0 +X
     - (U - S, V)
     - (U + S, V)
     - (S - V, U - S)
     - (V, 2S - U)
   * - 1 -X
     - (U - S, V)
     - (U + S, V)
     - (V, -U)
     - (S - V, U + S)
   * - 2 +Y
     - (-V, U)
     - (V + S, S - U)
     - (S - U, -V)
     - (U, V + S)
   * - 3 -Y
     - (V - S, S - U)
     - (2S - V, U)
     - (U, V - S)
     - (S - U, 2S - V)
   * - 4 +Z
     - (U - S, V)
     - (U + S, V)
     - (U, V - S)
     - (U, V + S)
   * - 5 -Z
     - (U - S, V)
     - (U + S, V)
     - (S - U, -V)
     - (S - U, 2S - V)

The tap remap takes a tap just past edge e of face f, at a level with n texels per edge, to the
adjacent face of the first table. The coordinate that runs along the edge is x for the -t and +t
edges and y for the -s and +s edges.

.. list-table:: Tap remap (x, y) on the adjacent face
   :header-rows: 1

   * - f
     - past -s (x = -1)
     - past +s (x = n)
     - past -t (y = -1)
     - past +t (y = n)
   * - 0 +X
     - (n - 1, y)
     - (0, y)
     - (n - 1, n - 1 - x)
     - (n - 1, x)
   * - 1 -X
     - (n - 1, y)
     - (0, y)
     - (0, x)
     - (0, n - 1 - x)
   * - 2 +Y
     - (y, 0)
     - (n - 1 - y, 0)
     - (n - 1 - x, 0)
     - (x, 0)
   * - 3 -Y
     - (n - 1 - y, n - 1)
     - (y, n - 1)
     - (x, n - 1)
     - (n - 1 - x, n - 1)
   * - 4 +Z
     - (n - 1, y)
     - (0, y)
     - (x, n - 1)
     - (x, 0)
   * - 5 -Z
     - (n - 1, y)
     - (0, y)
     - (n - 1 - x, 0)
     - (n - 1 - x, n - 1)

Backpressure
~~~~~~~~~~~~

``tap_ready`` low holds tap requests in the two-entry skid buffer at the tap port. The stall is a
registered copy of the skid's full flag. When the skid will hold two requests after the edge that
closes cycle t, the stall is on in cycle t + 1 and freezes every stage, the sample FIFO, the level
queue and the LOD stages together. ``req_ready`` is a flop of its own loaded from the same flag, so
outside reset it is low in exactly the cycles of the stall. Each stage's data registers sit behind a
clock gate enabled by the stage's incoming valid and the absence of stall. The registers that hold
level, face and descriptor fields are duplicated for each of the four tap lanes, because they fan
out to all lanes and all bank addresses.


Filter pipeline and texel store
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 70

   * - stage
     - cycles
     - work
   * - grant and fill skid
     - 1
     - input registers for both ports
   * - slot arbiter
     - 1
     - one fill or one read slot per cycle, bank conflicts and replays, bank addresses registered at
       the SRAMs
   * - SRAM read or write
     - 1
     - eight 256x32 single-port SRAMs
   * - read crossbar
     - 1
     - eight banks to four tap lanes, registered
   * - corner substitute
     - 2
     - missing texel from the other three, bilinear weights in parallel
   * - blend
     - 3
     - four products per channel, sum, rounding to 16-bit UNORM
   * - result FIFO
     - 1
     - 16 entries, the head register drives ``res_*``

The stages add up to the 10 cycles of the grant-to-result latency, which a grant's own bank
collisions lengthen as ``doc/interface.rst`` states. The filter pipeline never stalls, because a
grant is only accepted when its result has a place in the result FIFO.

Texel store
~~~~~~~~~~~

The store holds 128 lines of 4x4 RGBA8 texels, one texel per 32-bit word, 8 KB in all, in eight
256x32 single-port SRAMs. Texels arrive already decoded, since the controller decodes texture
formats on fill. A store slot is ``{line[6:0], y[1:0], x[1:0]}``, the line and the texel's position
inside it.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - BANKS
     - bank of a slot (read port)
     - SRAM and word
   * - 8 (planned)
     - ``{line[0], y[0], x[0]}``, one SRAM
     - SRAM ``{line[0], y[0], x[0]}``, word ``{line[6:1], y[1], x[1]}``
   * - 4
     - ``{y[0], x[0]}``, the two SRAMs that differ in line[0], which share one address
     - as for 8 banks

The four taps of a sample that does not cross a seam always differ in x[0] or y[0], so they fall in
four different banks. ``BANKS`` moves only the crossbar, the address multiplexers and the replay
rate (about 1% of the cells). The eight SRAMs, and what each holds, stay the same.

A fill writes the 2x2 block ``fill_block`` of line ``fill_line``. Texel (i, j) of the block (i, j in
{0, 1}) is the texel at x = 2*block[0] + i, y = 2*block[1] + j of the line. It goes to SRAM
``{line[0], j, i}`` at word ``{line[6:1], block[1], block[0]}``, so one fill writes four SRAMs at
once.

Slot arbiter, collisions and replays
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The store makes one access per cycle, either a fill or one read slot of a grant. Accesses happen in
the order in which their transfers were accepted, and a fill and a grant accepted in the same cycle
go fill first. The outcomes where a fill and a grant meet on one line are tabled in
``doc/interface.rst``.

A tap whose missing bit is set is not read and takes part in no collision. Taps with equal slots
share one read. Taps in the same bank with different slots collide, which happens only across seams,
and so for all samples at a level of one texel. A grant needs

::

    slots = max over banks of (number of distinct slots of the read taps in that bank),  at least 1

read slots. In each slot every bank reads the word of its lowest-numbered tap still to be read, and
that read serves every such tap with the same slot. Grants from the address pipeline need 1 to 3. A
grant with four read taps in one bank would need 4, and the store serves it, but the address
pipeline never produces one. The conflict count is worked out from ``gnt_slot`` at the pin, and
``gnt_ready`` stays low for the grant's ``slots - 1`` replay slots, so a grant does not wait behind
another grant's replays. At most one fill can go ahead of a grant's reads.

Example. At the 1x1 level each sample reads texel (0, 0) of three lines, and its fourth tap is the
corner. With lines 4, 6 and 9 and BANKS = 8, lines 4 and 6 both use bank 0 with words 8 and 12, and
line 9 uses bank 4. The grant needs two slots and its result leaves 11 cycles after the grant. With
BANKS = 4 all three taps use bank 0, the grant needs three slots, and the result leaves after 12
cycles.

Filter
~~~~~~

The filter works on each of the four channels of the texel words (R in bits [7:0], G [15:8], B
[23:16], A [31:24]) in the same way. c0 to c3 are the tap texels' 8-bit values, ``fx = gnt_frac_x``
and ``fy = gnt_frac_y``.

::

    if a single missing bit is set:
        that tap's value = floor((2*(a + b + c) + 3) / 6),  a, b, c the other three taps
    else:
        read taps as read, missing taps as 0
    wx0 = 256 - fx,  wx1 = fx,  wy0 = 256 - fy,  wy1 = fy
    sum = wx0*wy0*c0 + wx1*wy0*c1 + wx0*wy1*c2 + wx1*wy1*c3      at most 65536 * 255
    out = (sum * 257 + 32768) >> 16                            16-bit UNORM, round half up

The corner value is the average of the other three rounded to nearest. The average of three integers
has a fraction of 0, 1/3 or 2/3, so no tie arises. A missing tap is not read, so where a grant has
two or more missing bits (which the address pipeline does not produce) the missing taps count as 0.
Scaling by 257 maps 255 to 65535. ``res_rgba`` is ``{A, B, G, R}``, R in bits [15:0], and results
leave in grant order.

Worked example with ``fx = 64`` (0.25) and ``fy = 128`` (0.5), so the weights are 192 x 128, 64 x
128, 192 x 128 and 64 x 128:

.. list-table::
   :header-rows: 1

   * - channel
     - c0, c1, c2, c3
     - sum
     - out
   * - R
     - 10, 20, 30, 40
     - 1474560 (22.5 x 65536)
     - 5783 (0x1697)
   * - G
     - 0, 0, 255, 255
     - 8355840
     - 32768 (0x8000)
   * - B
     - 255, 255, 0, 0
     - 8355840
     - 32768 (0x8000)
   * - A
     - 255, 255, 255, 255
     - 16711680
     - 65535 (0xFFFF)

The texel words are 0xFFFF000A, 0xFFFF0014, 0xFF00FF1E and 0xFF00FF28, and ``res_rgba`` is
0xFFFF800080001697. In the R channel 22.5 x 257 = 5782.5 rounds up to 5783. If tap 3 were the
corner, its R value would become floor((2 x 60 + 3) / 6) = 20 and R would give 5140.

Result FIFO
~~~~~~~~~~~

The result FIFO has 16 entries, and its head register drives ``res_valid`` and ``res_rgba``. Each
accepted grant holds one entry from its acceptance until its result is transferred, whether the
result is still in the pipeline or already in the FIFO. ``gnt_ready`` is low while all 16 are held,
so with ``res_ready`` low the unit accepts 16 grants and then waits. Fills need no entry. A result
goes straight into the head register only when the head is free and no entry waits, so results
leave in grant order.


Special inputs and range ends
-----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - input
     - outcome
   * - a zero component (+0 or -0)
     - key 0. As sc or tc it gives U or V at the face centre, ``2^(L+7)``, whatever its sign.
   * - a denormal component
     - flushed to zero, as above. The sign of a flushed component has no effect.
   * - all components zero or denormal
     - invalid, placed on face 0 at the centre, ``U = V = 2^(L+7)``
   * - an infinite or NaN component, in any position
     - invalid, placed on face 0 at the centre
   * - invalid samples in a quad
     - they take part in the quad LOD as face-0 samples at the centre
   * - ``|x| = |y|``, or ``|y| = |z| > |x|``
     - the major axis is x, or y
   * - (1, 1, 1)
     - face 0, sc = tc = -1, ``U = V = 0``, the corner texel of the face
   * - ``sc = +|ma|`` (a minor component equal to the major one)
     - ``U = 2^(L+8) - 1``. U cannot reach ``2^(L+8)``.
   * - a small negative sc
     - ``U = 2^(L+7) - 1``, one step below the centre (floor rounds towards minus infinity)
   * - U = 0, a coordinate on the -s edge itself
     - at level 0, x0 = -1 with frac_x = 128, so the edge texels of both faces get equal weights
   * - ``U = 2^(L+8) - 1``, on the +s side
     - at level 0, x0 = n - 1 with frac_x = 127, and x1 = n lies on the adjacent face
   * - face size 1 (L = 0), or any level with n = 1
     - U in [0, 256), so one tap is inside, two lie past one edge each, and one is the corner.
       Each sample has one missing tap, and its three read taps are texel (0, 0) of three lines.
   * - face size 1024 (L = 10)
     - U and V use all 18 bits, tap x and y all 10, and the LOD can reach level 10
   * - position 0 absent from a quad
     - no pair exists, N = 0 and the level is lo
   * - a pair on opposite faces
     - Q = S^2, lambda = 16*L before bias and clamp
   * - bias at -128 (-8.0) or +127 (+7.9375)
     - added as is, then clamped
   * - lambda_c = 16k + 8, a tie between levels
     - level k + 1
   * - max_level above L
     - hi = L
   * - min_level above max_level (or above L)
     - lo = hi, so the quad always takes level hi. From release 1.1 on, min_level above max_level
       can no longer be written (the write is refused), and the core handles the value as before
       where an entry holds it.
   * - ``log2_size`` 11 to 15
     - release 1.0: stored and read back as written, used as 10. From release 1.1 on, such a write
       is refused, and the core still uses any such value as 10.
   * - max_level 0
     - all quads take level 0
   * - a grant with two or more missing bits
     - no substitution, missing taps count as 0, and a grant with all four missing gives 0
   * - all taps of a grant in one slot
     - one read slot


Clocks, resets and test
-----------------------

The core clock ``clk`` runs at 1.0 GHz and the APB clock ``pclk`` at 100 MHz, asynchronous to it. In
the scan shift mode both run at 10 ns. Apart from the reset of the descriptor table, the two domains
meet only in the APB handshake. A four-phase request and acknowledge, each through a ``tmu_sync``
two-flop synchronizer, carries an APB transfer into the core domain and back. The holding register
and the core's read copy are stable while the handshake signal that guards them is synchronized.

Both resets are asynchronous and active low at the pins. Each ``tmu_reset_sync`` has three
flip-flops with asynchronous clear followed by two plain flip-flops on the same clock. Its output
therefore changes only just after a clock edge, in both directions, and the logic behind it takes it
as a plain synchronous reset. A reset that falls close to an edge can thus not reach the ready
flops, the valid bits or the SRAM enables as an asynchronous event. The three cleared stages make
even the shortest pulse reset the logic at three successive clock edges.

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - synchronizer
     - input, clock
     - resets
   * - ``u_core_reset``
     - ``rst_n``, ``clk``
     - both pipelines, the skids, both FIFOs, all valid bits and ready flops, the quad framing and
       the result credits
   * - ``u_apb_reset``
     - ``presetn``, ``pclk``
     - the APB slave, its holding register and the request flop
   * - ``u_desc_reset``
     - the output of ``u_apb_reset``, ``clk``
     - the descriptor table and the core half of the handshake

A core reset keeps the SRAM contents, the descriptor table and any APB transfer. The descriptor
table belongs to the APB reset, because it is configuration, and because a short core reset in the
middle of a handshake would otherwise leave the APB side waiting for an acknowledge that never
comes. The core half of the handshake takes its reset from the pclk side's synchronized reset, not
from ``presetn``, so it stays in reset until the pclk request flop has been cleared and cannot
repeat an old request afterwards. Only the three cleared stages of each synchronizer, nine flops
in all, have an asynchronous clear. Control flops take the synchronized reset synchronously, and datapath flops take
none. The exact cycles in which each port stops and starts accepting around each reset are in
``doc/interface.rst``.

Clock gates, synchronizers and SRAMs sit behind wrappers: ``tmu_clock_gate`` on ICGx1_ASAP7_75t_L,
``tmu_sync``, ``tmu_reset_sync`` and ``tmu_sram`` on fakeram7_256x32. The SRAM returns read data in
the cycle after ``ce_in``. Clock gates take ``scan_en`` on their test enable, so all gated clocks
run during shift. Valid and control flops are not gated.

The block has full scan in 17 chains, chains 0 to 15 on ``clk`` and chain 16 on ``pclk``. The flops
are swapped for scan flops after the floorplan. The chains are stitched by location after the first
global placement and again in the clock tree stage, in the tree's order (``runs/hold-repair.rst``).
No chain ends on the first stage of a synchronizer, and the spare flops are on no chain. Until
stitching, ``scan_out`` is tied low in the RTL. In the release layout, which the flow built from
commit 319876c, the chains on ``clk`` hold 465 or 466 flops and the chain on ``pclk`` 54, 7,501 in
all, and ``make check-scan`` shifts a pattern through every chain of the stitched netlist.


RTL freeze and size
-------------------

The RTL was frozen at commit c8082fb, whose netlist the routed layout of ``runs/first-route.rst`` was
made from. One change followed, in commit 7096a41, and the freeze now stands at that commit. Any
further RTL change needs a reason from a run report, a review or a failing test. The outline was
frozen with the RTL, and ``CORE_WIDTH`` and ``CORE_HEIGHT`` in ``flow/config.mk`` hold it.

The change is in the APB slave (``rtl/tmu_apb.v``), and a failing bench scenario gave its reason. We
wrote the scenario while studying a surviving mutant of the slave's start logic. With a descriptor
write pending, a ``presetn`` pulse shorter than the slave's reset latency resets the master at once,
and the master may start a new transfer while the old handshake is still out. The old acknowledge
then completed the new transfer, and an error transfer to 0x44 ended with ``apb_pslverr`` low. The
slave now keeps an owner flag for each handshake. The flag falls when the master drops ``apb_psel``
or starts a new setup phase, and only the owner is answered. ``doc/interface.rst`` states the rule
for such abandoned transfers, and the ``test=reset_apb,case=seams,seed=4`` run covers it. The first
whole sign-off that passed ran on the layout of commit bbe6dbc, whose RTL is that of c8082fb. The
layout of the changed RTL passed its own whole sign-off at commit 8b2b7b1 (``runs/signoff-pass.rst``).

.. list-table:: Frozen outline
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - outline
     - width
     - height
     - area
     - aspect
   * - die
     - 155.736 um
     - 108.540 um
     - 16,904 um2
     - 1.435
   * - core
     - 151.416 um
     - 104.220 um
     - 15,781 um2
     - 1.453

Both lie within the required 1.3:1 to 1.6:1, wider than tall. The die adds a margin of 2.16 um on
each side of the core.

The plan put the block at about 48,000 cells, and the measured count is well off that figure.
Synthesis of the RTL of c8082fb gives 32,095 cells (``synth_cells`` in the sign-off of the second pass in
``runs/first-route.rst``). The final layout of that pass has 40,157 logic cells, 92 clock gates among
them, plus 1,857 tap and end cells and the eight SRAMs. We therefore correct the planned size to
about 32,000 cells after synthesis and about 40,000 logic cells after layout. The count is off the
plan because the plan's estimate of the logic, made before any RTL existed, was high. The
standard-cell area is low by about the same share (5,456 um2 after the scan swap, against the plan's
7,940 um2), so the average cell is as large as planned. No function was added or cut to move the
count. The RTL implements this whole specification, and the bench runs below check it.

Release 1.1: descriptor rule
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.1 refuses an APB write of a descriptor that the core cannot use as written, so that a
driver fault shows at the write as ``apb_pslverr`` and not later as a wrong mip level. A write to
``DESC`` i whose ``log2_size`` is above 10, or whose ``min_level`` is above its ``max_level``, is
handled exactly as a transfer to an unmapped address. ``doc/interface.rst`` gives the rule and its
timing. The rule lives in the ``pclk`` domain only: the APB slave ORs it into its address decode.
Reads, accepted writes, resets and the core pipelines are those of release 1.0.

The macro already stands 256 times in the chip's database, so the change is a metal-only ECO. The
release 1.0 RTL, testbench, constraints and flow scripts stay as they are, and ``make`` still
rebuilds the 1.0 layout. The RTL, bench and case generator changes are patches in ``eco/`` that
``make`` applies to a copy, and the gates of the rule are made from spare cells of the 1.0 final
database by the ``flow/metal_eco.tcl`` stage. ``runs/release-1.1.rst`` records the change and its
sign-off.

``BANKS`` stays at 8. At commit 919b06f synthesis gave 31,503 cells with 8 banks and 31,316 with 4
(``runs/first-placement.rst``, which also gives the cells by unit). The difference is 0.6%, and 8
banks are nearer the plan.


Floorplan
---------

The outline is a rectangle wider than tall, sized for 54% starting utilization from the scan-swapped
netlist plus what the flow is known to add. The floorplan script works this out for every netlist
(``CORE_UTILIZATION`` 54, ``CORE_ASPECT`` 1.45), and since the freeze it keeps the frozen core
instead. The table sets the plan's estimate beside the figures that fixed the outline, from the
floorplan of the netlist of c8082fb in ``runs/first-route.rst``.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - plan (estimate)
     - frozen outline
   * - standard cells after the scan swap
     - 48,000 cells, 7,940 um2
     - 32,095 cells with 7,499 scan flops, 5,456.2 um2
   * - allowance for hold buffers on the SRAM inputs
     - about 1,700 cells, 100 um2
     - 1,720 cells
   * - allowance for scan-enable and clock buffers
     - about 900 cells, 90 um2
     - 374 and 468 cells
   * - allowances in all
     - 190 um2
     - 211.3 um2
   * - tap and end cells
     - not counted
     - 1,857
   * - eight SRAMs, 8.36 x 42 um each (LEF)
     - 2,809 um2
     - 2,809.0 um2
   * - starting utilization
     - 54%
     - 54.1%
   * - core
     - about 171 x 118 um
     - 151.416 x 104.220 um

The scan swap takes a DFFHQNx1 (0.292 um2) to an SDFHx1 (0.365 um2). In the release layout the
utilization is 56.6% of the core, with 6,118.8 um2 of cells and taps and 2,809.0 um2 of SRAMs
(``make check-vt``). The floorplan check allows the flow to add at most 6 points to the start.

The SRAMs (8.36 by 42 um, pins on one long side, on M4) stand in a row along the east part of the
north edge, flush with the core edge, in four facing pairs with a pin channel of 6.048 um between the
two of each pair and a keep-out of 1.08 um around each. The row runs from x = 37.66 to 131.98 um,
94.3 um in all, and leaves a strip of 21.6 um at the east end under the tap pins. Grant and fill pins
sit on the north edge over the SRAMs and the tap pins east of the row. The read crossbar sits at the
row's west end, and the filter and result FIFO fill the northwest block, between the row and the
result pins on the upper half of the west edge. The slot arbiter and bank address multiplexers use the
band under the row. The address pipeline fills the south half, from the request pins on the lower west
edge eastwards, with its tap skid under the tap pins. The APB slave and descriptor table sit near the
south edge at the west end, close to the request stage that reads the table.

Regions hold the units only during the first placement, which places by wire length. Each region gets
the share of the free core that its unit's cells have, which fills it to about 47%. The timing-driven
placement that follows runs without regions, starting from where the first one left the cells. The
table gives the regions of ``runs/first-placement.rst`` (commit 919b06f, on the slightly smaller core
of that run). The filter path's region is 4,902 um2, where the design review found that the filter,
crossbar and result FIFO need about 3,200 um2 at 54%.

.. list-table:: Regions of the first placement
   :header-rows: 1
   :widths: 26 30 12 12 20

   * - region
     - holds
     - cells (um2)
     - region (um2)
     - cells in it after timing-driven placement
   * - northwest block and the band under the SRAM row
     - crossbar, filter, result FIFO, slot arbiter, bank address and write multiplexers
     - 2,291
     - 4,902
     - 98.1%
   * - south band and the strip under the tap pins
     - address pipeline
     - 2,821
     - 6,012
     - 92.6%
   * - box at the southwest corner
     - APB slave, descriptor table
     - 252
     - 539
     - 81.3%

.. list-table:: Pins per edge on the frozen die
   :header-rows: 1
   :widths: 15 50 10 25

   * - edge
     - interfaces
     - pins
     - span (um)
   * - west
     - request (104) on the lower half, result (66) on the upper half
     - 170
     - 4.00 to 52.27 and 56.27 to 104.54
   * - north
     - grant (66) and fill (139) over the SRAM row, then tap (122) east of it
     - 327
     - 37.66 to 131.98 and 132.98 to 151.74
   * - south
     - APB (77) with ``pclk``, ``presetn`` and chain 16's scan pins at the west end, then ``rst_n``,
       ``scan_en`` and the scan pins of chains 0 to 15
     - 115
     - 4.00 to 51.91 and 51.91 to 143.74
   * - southeast corner
     - ``clk``, on the south edge
     - 1
     - 149.74 to 153.74

The pins are on M4 on the west edge and on M5 on the north and south edges, both at a 48 nm pitch, so
each edge has room many times over. Signals route on M2 to M7, and the SRAMs block M1 to M4 only, so
the grant and fill wires reach the row over the SRAMs on M5 to M7. M8 and M9 carry the power mesh.


Clock tree
----------

The clock enters on the south edge at the southeast corner, where the texture processor's clock spine
passes, about 151 + 104 = 255 um of Manhattan distance from the northwest loads of the frozen core.
The tree builder builds and balances the whole tree from the pin, through the clock gates, with the
upper levels on M5 to M7. The gates are sized ICGs with a built subtree under each. An ICGx1 drives
only about eight flops within the 60 ps clock slew limit, so the gates are sized or buffered rather
than left bare.

The SRAM clock pins are taken off the clock before the tree is built, because each lies at the top of
its pin channel, about 43 um above the nearest row. Each SRAM then gets a BUFx12 at the mouth of its
channel, fed from the tree net that clocks it about 20 ps ahead of the registers around it, so that
the SRAM inputs need far fewer hold buffers. ``runs/first-route.rst`` compares this with the other
ways we tried.

The plan's trunk estimate came from M7's 12.5 ohm/um and 0.147 fF/um. The plan's 289 um of
unbuffered M7 alone has an Elmore delay of about 77 ps before any driver, and repeaters were expected
to bring the trunk to about 110 ps, almost a third of the insertion budget. The measured figures below
come from ``make check-clock`` on the release layout, with parasitics extracted from the routed wires.

.. list-table:: Clock ``clk``, plan and measured
   :header-rows: 1
   :widths: 32 17 17 17 17

   * - figure
     - plan at SS (estimate)
     - measured, slow
     - measured, typical
     - measured, fast
   * - trunk, from the pin to the first branch
     - about 110 ps
     - 86.6 ps
     - 65.9 ps
     - 54.0 ps
   * - insertion delay, limit 350 ps
     - about 275 ps
     - 287.7 ps
     - 211.5 ps
     - 168.3 ps
   * - skew, limit 80 ps
     - 50 ps aimed at
     - 60.9 ps
     - 41.2 ps
     - 30.1 ps

The tree of ``clk`` reaches 7,486 registers, the 33 spare flops among them, and the eight SRAM clock
pins through 555 buffers and inverters and 92 clock gates. ``pclk`` reaches 57 registers with 68.0 ps
of insertion delay and 1.6 ps of skew at the slow corner. Both limits hold at every corner. The skew
at the slow corner is above the 50 ps we aimed at, so 19.1 ps of the 80 ps limit is left as margin
rather than 30 ps. The port budgets count from the mean clock arrival, so registers on port paths
must lie within 30 ps of it. In the whole sign-off of the release layout they lie within 10.0 ps at
the slow corner, and the worst clock slew is 31.2 ps against 60 ps at the typical corner.
``doc/integration.rst`` gives the mean arrivals and the ``pclk`` figures at every corner.


Timing budgets
--------------

The port budgets count from the mean clock arrival at the registers, and each port has a flop
right behind or in front of it. What is left inside the block is the period less the outside delay,
the 30 ps setup uncertainty and up to 30 ps of port-register skew.

.. list-table::
   :header-rows: 1
   :widths: 18 14 16 52

   * - ports
     - outside
     - left inside
     - deepest path inside
   * - ``req_*``, ``res_*``
     - 450 ps
     - 490 ps
     - ``req_desc`` to the descriptor entry multiplexer, a few gates
   * - ``tap_*``, ``gnt_*``
     - 400 ps
     - 540 ps
     - ``gnt_slot`` through the conflict count to the ``gnt_ready`` flop, about eight gate levels
       (estimate)
   * - ``fill_*``
     - 500 ps
     - 440 ps
     - straight into the fill skid register
   * - ``apb_*``
     - 4 ns on ``pclk``
     - 5.94 ns
     - address decode to the ready flop

The minimum outside delays are 0, so each input also needs enough delay to hold against its
register's clock, at most 30 ps plus the 10 ps hold uncertainty after the mean. Hold is fixed at FF
with hold buffers.

Inside, a stage has the 1 ns period less 30 ps of uncertainty, the flop's clock-to-output and setup
time and the local skew, about 850 ps of logic at SS (estimate). The known risks are the reciprocal
(a table and refinement steps over five stages), the two 24x24 projection multiplies over three, the
LOD squares and the leading-one search over six, and the blend multiplies over three. The SRAM read
path has the macro's clock-to-output of 218 ps, then the 8:1 crossbar and the wire from the row to
the lanes, registered at the crossbar. The SRAM's timing model is typical only, so its figures are
estimates, and sign-off derates that instance by 10%.

The whole sign-off of the release layout met timing at the slow, typical and fast corners, with
extracted parasitics and 5% OCV. Setup is met by 41.7 ps in function mode and by 10.0 ps in shift
mode, whose worst path is the scan enable's fan-out, and hold by 8.0 ps in both modes. The worst setup
path of function mode runs from the reciprocal's output register ``out_recip`` to ``stage1_sc_high``
in the projection, and the worst hold path runs from ``apb_pwdata[8]`` to the APB slave's holding
register at the fast corner. The flow's own extraction, which the stage table in
``doc/integration.rst`` uses, is a little more pessimistic. There the tightest stages are the
projection (31.7 ps), the quad LOD (39.8 ps), the filter (40.8 ps) and the reciprocal (41.9 ps), so
the arithmetic stages named above as risks are still the ones with the least room. Paths through the
SRAMs remain estimates.


Power grid and IR drop
----------------------

M8 and M9 carry the power mesh, and the block's supply pins are its M9 straps. The SRAMs' M4 supply
pins are strapped from the grid above them, and the standard cells take their supply from the
M1 and M2 rails. Static IR drop must stay within 3% on each rail, counting 2.5 mW for each SRAM. We
budget at 0.63 V, the lowest supply, where 3% is smallest.

.. list-table:: IR budget per rail (plan, estimates)
   :header-rows: 1
   :widths: 55 45

   * - item
     - value
   * - limit, 3% of 0.63 V
     - 18.9 mV
   * - eight SRAMs at 2.5 mW
     - 20 mW, 31.7 mA
   * - logic, clock tree and leakage
     - about 10 mW, 15.9 mA
   * - whole block
     - about 47.6 mA
   * - share for the path from M9 to an SRAM's M4 pins
     - half, 9.45 mV
   * - resistance allowed from the M9 pins to one SRAM (3.97 mA)
     - 2.4 ohm
   * - share for the logic's rails and the grid under M8
     - half, 9.45 mV

A single stack of vias from M9 down to M4 has about 46 ohm by the kit's via resistances, so the grid
over the row must give each SRAM at least 20 such stacks in parallel on each rail (estimate). The
drop in the texture processor's grid above our M9 pins is not part of this budget, and
``doc/integration.rst`` gives the share.

The whole sign-off of the release layout takes its activity from the workload run and gives 51.1 mW at
the typical corner. It counts 42.7 mW of that for the eight SRAMs, from their typical-only model and the
2.5 mW each, and 8.4 mW for the rest of the block, against about 10 mW in the plan. At that power the
static drop is 1.60% (11.2 mV) on each rail, worst at SRAMs 5 and 3, against the 3% limit. The 11.2 mV
is 1.8% of 0.63 V, the supply we budgeted at. Both the power and the drop are estimates, because they
rest on the SRAM's typical-only model.


Cells and threshold voltages
----------------------------

SLVT may make up at most 35% of the cells, for the product's leakage budget. LVT is unrestricted.
Synthesis chooses among the kit's LVT, RVT and SLVT cells by timing, with every flop in LVT, and timing
repair in the layout steps may use any of the three. In the release layout the 38,336 logic cells are
13,830 LVT, 23,142 RVT and 1,364 SLVT, an SLVT share of 3.6%. ``make check-vt`` counts the share after
each placement, leaving tap, end and filler cells out. The size against the plan is discussed under RTL
freeze above.


The 1.2 GHz grade (release 2.0)
-------------------------------

A faster part of the texture processor runs its texture units at 1.2 GHz. Release 2.0 is a third layout of
release 1.1's function for it, closed with ``clk`` at 833 ps, and a drop-in replacement for release 1.1: the
outline, ports, pin shapes, pin order and M9 supply straps are release 1.1's, so the integrator swaps the views
and changes nothing else in the chip. Function, latencies, throughput, scan, clock gating and spare cells are
those of release 1.1. The grade's source is a copy of its own (``grade/grade.mk``): the release 1.0 files with the
release 1.1 patches, then the grade's patches in ``grade/``, of which there are none. Its design file has ``clk``
at 0.833 ns; the release 1.1 copy keeps 1.0 ns. The release 1.0 and 1.1 layouts rebuild unchanged.

Period and port shares
~~~~~~~~~~~~~~~~~~~~~~

``clk`` is 833 ps at SS, 0.63 V, 100 C, with 5% OCV, 30 ps of setup and 10 ps of hold uncertainty, and hold is
also judged at FF. ``pclk`` and scan shift stay at 10 ns, and the crossings keep their 1 ns bound, which is now a
little over one grade period and under two. The port budgets outside the block stay the same in ps and count
from the mean clock arrival, so the block's share of each port path is 167 ps smaller than at 1.0 GHz:

.. list-table:: Port shares at 833 ps (period less the outside delay, 30 ps uncertainty and 30 ps skew)
   :header-rows: 1
   :widths: 25 20 25 30

   * - ports
     - outside
     - left inside, 1.0 GHz
     - left inside, 1.2 GHz
   * - ``req_*``, ``res_*``
     - 450 ps
     - 490 ps
     - 323 ps
   * - ``tap_*``, ``gnt_*``
     - 400 ps
     - 540 ps
     - 373 ps
   * - ``fill_*``
     - 500 ps
     - 440 ps
     - 273 ps
   * - ``apb_*``
     - 4 ns on ``pclk``
     - 5.94 ns
     - 5.94 ns

The whole sign-off of the grade's layout meets setup by 30.2 ps in function mode and 13.0 ps in shift mode at
SS, and hold by 8.9 ps at FF (``runs/release-2.0.rst``). Its worst function path is ``req_quad[1]`` into the
address control's descriptor clock gate; the arithmetic stages follow within 3 ps.

Threshold voltages
~~~~~~~~~~~~~~~~~~

Synthesis at 833 ps uses LVT as the base threshold and SLVT on the worst cones, and leaves RVT out
(``SYNTH_VTS`` in ``flow/config_1g2.mk``). The flops and clock buffers are LVT. With all three thresholds, as for
release 1.0, the first placement failed two stages and the routed layout kept half the setup slack
(``runs/grade-closure.rst``). The layout tool's timing and power repair may use any threshold and swaps cells
with slack to spare back to RVT, so the final mix has RVT again:

.. list-table:: Logic cells by threshold, final layouts (``make check-vt``)
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - layout
     - LVT
     - RVT
     - SLVT
     - SLVT share (limit 35%)
   * - release 1.0, 1.0 GHz
     - 13,830
     - 23,142
     - 1,364
     - 3.6%
   * - release 2.0, 1.2 GHz
     - 15,876
     - 18,560
     - 3,618
     - 9.5%

Floorplan and clock
~~~~~~~~~~~~~~~~~~~

The floorplan is release 1.0's: the same outline, regions, SRAM row, scan chains and spare clusters. The pins
are release 1.1's, shape for shape, from the list ``grade/pins_1_1.txt`` that ``grade/pin_list.py`` writes from
release 1.1's final DEF. The plan held useful skew, a floorplan closer to the data flow and copies of the
registers that feed the four tap lanes in reserve; none was needed, since no stage was negative once the tree was
built, and no RTL was moved between stages.

Two changes to the clock tree stage serve the grade only. The scan enable's paths into the ``pclk`` registers are
repaired in shift mode once more after the tree is built, ahead of function's setup repair
(``CTS_SHIFT_REPAIR``), since the repair at placement saw ideal clocks and left shift mode 122 ps short. A BUFx2
between the ``clk`` pin and the tree's root (``CLOCK_ROOT_DELAY``) delays every sink by the same amount, so that
the mean arrival at the port registers stays within 10 ps of release 1.1's at SS and FF; without it the grade's
tree arrived 11 to 14 ps early at SS, and the neighbours' budgets count from that arrival.

.. list-table:: Clock ``clk``, own clock and arrival checks on the final layouts
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.0 / 1.1
     - release 2.0
     - limit
   * - insertion delay at SS
     - 287.7 ps
     - 298.6 ps
     - 350 ps
   * - skew at SS, SRAMs included
     - 60.9 ps
     - 54.9 ps
     - 80 ps
   * - mean arrival at the 576 port registers, SS
     - 252.9 ps
     - 255.8 ps
     - within 10 ps of release 1.1
   * - mean arrival at the 576 port registers, FF
     - 149.3 ps
     - 150.5 ps
     - within 10 ps of release 1.1

The mean arrival of ``pclk`` at its 50 port registers is 60.5 ps at SS and 35.7 ps at FF, against release 1.1's
62.2 and 36.7 ps. The hold buffers number 2,542, against release 1.0's 3,046.

Power grid and IR budget
~~~~~~~~~~~~~~~~~~~~~~~~

At 1.2 GHz the block draws more current, and the chip's grid above the M9 straps, which was given 1.40% of the
supply at 1.0 GHz, takes about 1.55% with it. The block's own static drop is therefore held to 1.45% per rail,
so that the two stay under 3%. The M9 straps and every cut under them stay as in release 1.1. Over the SRAMs the
grade puts the M5 pairs at half the release pitch (``SRAM_M5_PITCH`` of 1.35 um against 2.7 um), twice the
straps and stacks down to the SRAMs' M4 supply pins. M8 pairs over the SRAM row also met the limit, but their new cuts
to M9 changed the frozen M9 layer (``runs/grade-power-grid.rst``).

.. list-table:: Static IR drop per rail, whole sign-offs (estimates, 2.5 mW per SRAM)
   :header-rows: 1
   :widths: 34 22 22 22

   * - layout
     - ``VDD``
     - ``VSS``
     - limit
   * - release 1.0 and 1.1, 1.0 GHz
     - 1.60%
     - 1.60%
     - 3%
   * - grade on the release grid, 1.2 GHz
     - 1.76%
     - 1.76%
     - 1.45%
   * - release 2.0, 1.2 GHz
     - 1.35% (9.48 mV, SRAM 5)
     - 1.35% (9.44 mV, SRAM 3)
     - 1.45%

Power
~~~~~

The whole sign-off of the grade computes 57.1 mW at the typical corner on the workload run, of which 47.0 mW are
the eight SRAMs' and 1.1 mW leakage, against 51.1 mW for release 1.0 (42.7 mW in the SRAMs). The SRAMs' share
comes from their typical-only model and the 2.5 mW each at the sign-off's activity, so the figure is an estimate.
At 0.7 V the grade draws about 82 mA per rail.


Release 2.1: power recovery of the 1.2 GHz grade
------------------------------------------------

The faster part places 256 of these blocks, and at release 2.0's 57.1 mW each they draw about 14.6 W, more than
its texture processor can spend. Release 2.1 is release 2.0 with less power, a drop-in replacement for it: the
same function, period, limits, outline, pins and M9 straps, and a ceiling of 46.0 mW on the workload. Its source
is the grade's copy with the patches in ``power/`` (``power/power.mk``), its flow settings are the grade's with
those in ``flow/config_2_1.mk``, and it builds in ``build/power``. Releases 1.0, 1.1 and 2.0 rebuild unchanged.

Where the power goes
~~~~~~~~~~~~~~~~~~~~

In release 2.0 every SRAM sits on the ungated ``clk`` tree, and the kit's SRAM model charges 1.345 pJ on every
rising and every falling clock edge, whether ``ce_in`` is high or not. That is about 25.8 mW for the eight SRAMs
at 1.2 GHz, next to the specification's 2.5 mW per SRAM (20.0 mW), about 1.2 mW on the SRAMs' other pins and about
10.1 mW for the clock tree, registers, logic and leakage. A sample's four taps fall in four different parity
classes of x and y, so an access enables at most four of the eight SRAMs, and a fill enables four. On the workload
each SRAM is enabled in 43 to 51% of the cycles.

SRAM clock gates
~~~~~~~~~~~~~~~~

Each SRAM now has a clock gate of its own (the project's wrapper) in ``tmu_texel_store``. Its enable is the
register that drives the SRAM's ``ce_in``, and its test enable is ``scan_en``. The gate latches the enable while
``clk`` is low, and the register changes only after the rising edge, so the SRAM gets an edge exactly when
``ce_in`` is high at it: reads, fills and replays alike. While its clock is stopped an SRAM's read data holds its
last word, which the project's SRAM model already does whenever ``ce_in`` is low, so the function is release
1.1's cycle for cycle. In scan shift the test enable opens every gate, as every SRAM was clocked before.

The gate stands at the mouth of its SRAM's pin channel, beside the strong buffer that drives the SRAM's clock pin
over some 45 um of wire. Placement holds it there from the first global placement, so that its enable register
and the scan enable's buffers are placed for that spot. The tree step takes the gate's clock pin off the clock
while the tree is built, puts the channel buffer between gate and SRAM, and hangs the gate on the tree net that
clocks the SRAM nearest to 20 ps ahead of the registers' mean, the gate's delay included, as release 2.0 does with
its buffer. The SRAM inputs then need no more hold buffers than release 2.0's. All of this sits behind
``SRAM_CLOCK_GATES``, which is off for the released layouts.

The enable's path is one register and a wire. The gate is clocked earlier than the register that feeds it, by
the SRAM's lead and the delays of gate, buffer and channel wire, which costs setup a little and helps hold. In the
whole sign-off the gates' enables keep at least 256 ps of setup slack at SS.

Descriptor entries
~~~~~~~~~~~~~~~~~~

The power split of the first routed layout showed 320 registers of the sixteen descriptor entries on the ungated
tree. They are written only over APB and cleared only by the APB reset, yet were clocked in every cycle, for 0.48
mW. Each entry now has a clock gate too, enabled by its write strobe or the table's reset, with its test enable on
``scan_en``. The entries load ``hold_data`` or zero at a gated edge exactly where they did before. With both gates
the block draws 0.77 mW less than with the SRAM gates alone (``runs/power-split.rst``). The registers' other clock
gates are open in 18% of the workload's cycles, so nothing more was done there.

Timing, scan and arrival
~~~~~~~~~~~~~~~~~~~~~~~~

The grade's tree on release 2.1's placement came about 14 ps later than release 2.0's, so release 2.1 has no root
delay (``runs/power-first-tree.rst``). The scan chains, scan ports and clock gating of release 2.0 are kept, with
the 24 new gates' test enables on ``scan_en``.

.. list-table:: Release 2.1 against release 2.0, whole sign-offs and own checks on the final layouts
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.0
     - release 2.1
     - limit
   * - setup at SS, func / shift
     - +30.2 / +13.0 ps
     - +27.9 / +12.5 ps
     - 0
   * - hold at FF
     - +8.9 ps
     - +8.3 ps
     - 0
   * - insertion delay at SS, own check
     - 298.6 ps
     - 291.9 ps
     - 350 ps
   * - skew at SS, SRAMs included, own check
     - 54.9 ps
     - 51.5 ps
     - 80 ps
   * - mean ``clk`` arrival at the port registers against release 1.1, SS / FF
     - +2.8 / +1.2 ps
     - -4.1 / -1.3 ps
     - 10 ps
   * - hold buffers on SRAM inputs
     - 112
     - 75
     - none
   * - SLVT share of cells
     - 9.5%
     - 8.3%
     - 35%

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table:: Sign-off's power on the workload, mW, typical corner (estimates, 2.5 mW per SRAM)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 2.0
     - release 2.1
     - change
   * - ``power_mw``
     - 57.07
     - 42.18
     - -14.89
   * - ``macro_power_mw``
     - 47.02
     - 32.82
     - -14.19
   * - ``clock_power_mw``
     - 2.23
     - 1.99
     - -0.23
   * - ``sequential_power_mw``
     - 4.53
     - 4.04
     - -0.49
   * - ``combinational_power_mw``
     - 3.31
     - 3.33
     - +0.02
   * - ``leakage_power_mw``
     - 1.10
     - 1.09
     - -0.01

Release 2.1 draws 42.2 mW against the ceiling of 46.0 mW, 26% less than release 2.0, so 256 blocks draw about
10.8 W. Lower current only lowers the drop: the static IR drop inside the block is 1.01% on ``VDD`` (7.07 mV) and 1.12% on
``VSS`` (7.84 mV), against the grade's 1.45%, where release 2.0 had 1.35% on each. Both figures rest on the SRAMs' typical-only model and the specification's
2.5 mW each, so they are estimates.


Release 1.2: power recovery of the 1.0 GHz part
-----------------------------------------------

The base part places 256 blocks of release 1.1 at 51.1 mW each, about 13.1 W, while release 2.1 brought the
faster part down to 42.2 mW. Release 1.2 gives the 1.0 GHz part the same clock gates. It replaces release 1.1
with no other change to the chip: the same function, period, limits, outline, pins and M9 straps, a ceiling of
40.0 mW on the workload, and an own IR drop of at most 1.60%, the share that release 1.1 took of the 3% and that
the base chip's grid was closed with.

What it shares with release 2.1
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's RTL is release 2.1's: the release 1.0 files with the ``eco/`` and ``power/`` patches (the grade has
no RTL patch). Both parts therefore run one RTL, with the SRAM and descriptor-entry clock gates described above.
The descriptor rule, which release 1.1 built from 14 spare cells, is synthesized with the rest, and all 396 spare
gates and flops are free again (``doc/spare_cells_1_2.csv``). The copy (``base/base.mk``) has its own design file
with ``clk`` at 1.000 ns, and the layout builds in ``build/base``.

What differs at 1.0 GHz
~~~~~~~~~~~~~~~~~~~~~~~

The flow settings are release 1.0's with three changes in ``flow/config_1_2.mk``: release 1.1's pins from the
committed pin list, the SRAM gates held at their channel mouths from placement and hung on the tree as in release
2.1, and the scan enable's repair in shift mode once the tree is built, which the grade has too. There is no root
delay, as in release 1.0.

The first tree came within 2.3 ps of release 1.0's tree at SS and 0.3 ps at FF, both read from placement
estimates, so no root delay was needed. Its deepest branch has seven levels where release 1.0's had eight. The
scan enable read 129 ps short of its one-period bound at that tree without the extra repair, against 86 ps for
release 1.0's tree, because 24 more test enables hang on it. With the repair it read 61 ps short there and ends at
+7.1 ps in the whole sign-off (release 1.1: +9.6 ps). ``runs/base-first-tree.rst`` has the figures.

.. list-table:: Release 1.2 against release 1.1, whole sign-offs and own checks on the final layouts
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.2
     - limit
   * - setup at SS, func / shift
     - +41.7 / +9.6 ps
     - +32.1 / +7.1 ps
     - 0
   * - hold at FF
     - +8.7 ps
     - +8.5 ps
     - 0
   * - insertion delay at SS, own check
     - 287.7 ps
     - 289.7 ps
     - 350 ps
   * - skew at SS, SRAMs included, own check
     - 60.9 ps
     - 48.5 ps
     - 80 ps
   * - mean ``clk`` arrival at the port registers against release 1.1, SS / FF
     - reference
     - -0.6 / +0.0 ps
     - 10 ps
   * - hold buffers on SRAM inputs
     - 160
     - 165
     - none
   * - SLVT share of cells
     - 3.6%
     - 5.3%
     - 35%

Power and IR drop
~~~~~~~~~~~~~~~~~

.. list-table:: Sign-off's power on the workload at 1.0 ns, mW, typical corner (estimates, 2.5 mW per SRAM)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.1
     - release 1.2
     - change
   * - ``power_mw``
     - 51.13
     - 38.60
     - -12.53
   * - ``macro_power_mw``
     - 42.70
     - 30.91
     - -11.79
   * - ``clock_power_mw``
     - 1.84
     - 1.54
     - -0.31
   * - ``sequential_power_mw``
     - 3.82
     - 3.39
     - -0.43
   * - ``combinational_power_mw``
     - 2.76
     - 2.76
     - -0.01
   * - ``leakage_power_mw``
     - 1.07
     - 1.08
     - +0.00

Release 1.2 draws 38.6 mW against the ceiling of 40.0 mW, 25% less than release 1.1, so 256 blocks draw about
9.9 W. The static IR drop inside the block is 1.15% on each rail (8.04 mV), against release 1.1's 1.60% and the
limit of 1.60%. Both figures rest on the SRAMs' typical-only model and the specification's 2.5 mW each, so they
are estimates.


Release 3.0: area recovery of the 1.0 GHz part
-----------------------------------------------

The next chip places 256 of the 1.0 GHz block again, and at release 1.2's die of 16,903.6 um2 they take 4.33 mm2 of
it. Release 3.0 is release 1.2 in a smaller outline, with a ceiling of 16,000 um2 on the die. We cut the
standard-cell area at its causes in the RTL and let the floorplan script size the outline again from the smaller
netlist, at the same 54% starting utilization, so the saving never comes from packing the same cells tighter.
Release 3.0 is a new part, not a drop-in, since its LEF, pin positions and M9 straps are its own. Releases 1.0,
1.1, 2.0, 2.1 and 1.2 rebuild unchanged.

Its source is release 1.2's copy with the files of ``area/rtl/`` put over it (``area/area.mk``): five replaced
modules and the blend's row, column and rounding units in files of their own, which the copy adds to its design
file list (``scripts/design_files.py``). The flow
settings are release 1.2's with those of ``flow/config_3_0.mk``, the layout builds in ``build/area``, and the
sign-off level is ``tmu-3.0`` (``signoff/tmu_3_0.toml``, with the locked limits in
``signoff/tmu_3_0.limits.toml``).

The commits that this section names for release 3.0's runs (591b943, 462f42d, eca415f, b9c6818, 407492a and
5417a42) were made on an earlier machine that was replaced before they were kept, so they are not in this
repository's history. Their files, as they stood at the last of them, were committed again as d68cbf8 to 3776ad4,
the release commit, whose release run rebuilt the final layout with the same sign-off figures.

.. list-table:: What stays and what changes
   :header-rows: 1
   :widths: 20 35 45

   * - item
     - release 1.2
     - release 3.0
   * - function at the ports
     - release 1.1's, cycle for cycle
     - release 1.2's, cycle for cycle. Every replaced module keeps its ports and its stage timing.
   * - period and limits
     - 1.0 ns at SS with 5% OCV, 30/10 ps uncertainty, hold at FF, port budgets, insertion 350 ps and skew
       80 ps with the SRAMs in, SLVT 35%, latencies of 26 and 13 cycles, throughput, cells, layers
     - the same
   * - power on the workload
     - 38.60 mW, ceiling 40.0 mW
     - 37.59 mW, ceiling 40.0 mW, with the same 2.5 mW per SRAM
   * - own static IR drop
     - 1.15%, limit 1.60% per rail
     - 1.51% on ``VDD`` and 1.54% on ``VSS``, limit 1.60% per rail
   * - pins
     - release 1.1's shapes and positions
     - release 1.1's edges, order along each edge, layers and shapes, at new positions
   * - outline
     - release 1.0's, frozen, die 16,903.6 um2
     - its own, sized from its netlist and frozen with its RTL at commit 591b943, die 14,383.8 um2
   * - RTL
     - release 2.1's
     - release 1.2's with the blend, quad LOD, texel store, projection and tap generator replaced
   * - floorplan
     - release 1.0's
     - release 1.0's drawn again on the new outline, with a region of its own for the tap generator and a strip
       east of the SRAM row 0.486 um narrower
   * - clock tree
     - each SRAM aimed 20 ps ahead of the ungated registers' mean at SS
     - the same; an aim at each SRAM's own input registers was tried and left out (``runs/area-first-tree.rst``)
   * - frozen start in sign-off
     - release 1.1's final layout
     - release 1.2's final layout, for its ports and pin order

Netlist at the RTL freeze
~~~~~~~~~~~~~~~~~~~~~~~~~

Each um2 taken off the netlist takes about 2 um2 off the die, so the ceiling needs at least about 470 um2 off
release 1.2's netlist. The RTL was frozen at commit 591b943 with 1,143.1 um2 off. The figures come from ``make
area-synth`` at that commit and from release 1.2's synthesis in ``build/base/synth``, with the same synthesis
settings.

.. list-table:: Synthesis, whole block
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - release 3.0
     - change
   * - cells
     - 31,692
     - 24,583
     - -7,109
   * - registers
     - 7,510
     - 5,745
     - -1,765
   * - area with the SRAMs, um2
     - 7,616.9
     - 6,473.8
     - -1,143.1
   * - standard cells, um2
     - 4,865.1
     - 3,721.9
     - -1,143.1 (-23.5%)
   * - worst slack, ideal clocks
     - -43.8 ps
     - -31.6 ps
     - +12.2 ps

Synthesis counts each SRAM at its Liberty area of 343.985 um2, where the LEF outline gives 351.12 um2. For the
standard cells the two agree. Synthesis builds paths about 10% longer than layout. The worst path is the same in
both netlists, from ``req_desc`` into the address control's descriptor capture, and release 1.2's layout closed it.
The twenty worst paths of release 3.0's netlist all end there, so none lies in a replaced module.

The table below ranks the changes by the area they took off at synthesis. Each unit's area is the sum of its cells
by instance path in the two netlists (``build/base/synth/tmu.v`` and ``build/area/synth/tmu.v``), at the kit's LEF
sizes.

.. list-table:: Changes ranked by area at synthesis
   :header-rows: 1
   :widths: 34 20 12 12 10 12

   * - change
     - unit
     - release 1.2, um2
     - release 3.0, um2
     - saved, um2
     - registers
   * - blend in row form
     - ``u_filter.u_blend``
     - 1,315.2
     - 747.4
     - 567.9
     - 1,469 to 741
   * - sample FIFO as a ring of nine, LOD pairs one per cycle
     - ``u_address.u_quad``
     - 1,067.3
     - 564.4
     - 502.9
     - 1,778 to 944
   * - shared write-data registers (SRAMs not counted)
     - ``u_filter.u_store``
     - 299.2
     - 253.8
     - 45.4
     - 561 to 433
   * - one copy of the tap lanes' face and last-texel fields
     - ``u_address.u_taps``
     - 265.3
     - 251.1
     - 14.2
     - 544 to 505
   * - projection masks decoded from the shifts
     - ``u_address.u_project``
     - 505.6
     - 493.4
     - 12.2
     - 381 to 345
   * - unchanged units
     - the rest
     - 1,412.5
     - 1,411.9
     - 0.6
     - 2,777 to 2,777
   * - all standard cells
     -
     - 4,865.1
     - 3,721.9
     - 1,143.1
     - 7,510 to 5,745

No single change decides the ceiling. Without the blend the netlist would still be 575.3 um2 smaller, and without
the quad LOD change 640.3 um2. The blend's slack is given below. The quad LOD's worst path had +39.4 ps in the
synthesis at its commit (eca415f), and every path of the projection and the tap generator was positive in the
synthesis at theirs (b9c6818).

Blend in row form
~~~~~~~~~~~~~~~~~

Release 1.2 forms each channel's sum as four products of a 17-bit weight and an 8-bit texel, split into texel
halves, and registers 640 partial-product bits and 160 sum bits. Release 3.0 groups the same sum by rows. With the
names of the filter section above (c0 and c1 on the y = 0 row, c2 and c3 on the y = 1 row):

::

    r0       = (256 - fx)*c0 + fx*c1  =  256*c0 + fx*(c1 - c0)        0 to 65280, 16 bits
    r1       = (256 - fx)*c2 + fx*c3  =  256*c2 + fx*(c3 - c2)
    r1 - r0  = 256*(c2 - c0) + fx*((c3 - c2) - (c1 - c0))             -65280 to 65280, 17 bits signed
    sum      = (256 - fy)*r0 + fy*r1  =  256*r0 + fy*(r1 - r0)        0 to 255*65536, 24 bits

Every step is an identity in integers, so the sum is exactly the filter's ``wx0*wy0*c0 + wx1*wy0*c1 + wx0*wy1*c2 +
wx1*wy1*c3`` and the rounding ``(sum*257 + 32768) >> 16`` is unchanged. The corner substitute comes first as
before, and a missing tap that is not substituted enters as 0.

.. list-table:: Blend stages, registers from the netlists
   :header-rows: 1
   :widths: 12 36 36 16

   * - stage
     - release 1.2
     - release 3.0
     - registers
   * - 1
     - present texels, their sums, ``fx*fy`` in two halves
     - present texels, their sums
     - 212 to 188
   * - 2
     - substituted texels, the four weights copied per channel
     - substituted texels, ``fx`` once for each of the eight row units, ``fy`` once per channel
     - 388 to 224
   * - 3
     - 16 weight-by-half products per channel
     - r0 and r1 - r0 per channel, each an 8 x 10 signed product and an add
     - 640 to 164
   * - 4
     - sums of the halves
     - ``256*r0 + fy*(r1 - r0)``, an 8 x 17 signed product and an add
     - 160 to 96
   * - 5
     - rounding
     - rounding
     - 64 to 64

The stage cut keeps the five stages, so grant to result stays 10 to 13 cycles. Formed from r0 and r1, the column
stage would carry a 17-bit subtraction ahead of its product and be about eight cells deeper than release 1.2's
worst stage. Because a row is linear in its texels, r1 - r0 is itself a row of the texel differences, and a second
row unit beside r0's forms it in stage 3. The column stage is then a single product and an add. The fraction copies
keep each bit on one product. No carry-save registers, sixth stage or faster cells were needed. In the whole-block
synthesis with the blend alone replaced (commit 462f42d), the blend's worst path, into r1 - r0, had +60.1 ps,
against +56.8 ps for release 1.2's product stage in the same flow.

Sample FIFO as a ring of nine
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.2's 16 entries are written in turn, so all 16 are used even though no more than 9 samples ever wait.
Release 3.0 makes the FIFO a ring of nine 48-bit slots, each behind its own clock gate, whose write and read
pointers count 0 to 8 and wrap to 0. A lap bit beside each pointer flips at the wrap, so the ring is empty when
both pointers and both lap bits are equal, and full when the pointers are equal and the lap bits differ. This
removes 336 registers and seven clock gates.

At most nine samples wait at once, whatever the order of positions. A sample can arrive while all nine slots are
held, but only in a cycle in which the head leaves, and it then writes the head's slot on the edge that reads it
out. The ring therefore has no full check and never holds up the stages ahead of it, and only ``tap_ready`` stalls
the address pipeline, as before. In every simulation the module reports an error if a sample is written into a full
ring while the head stays. A proof by induction shows that this assertion holds on the RTL for every order of
positions and stalls that the request stage's framing allows (see the proofs below).

Quad LOD schedule
~~~~~~~~~~~~~~~~~

Positions arrive one per cycle and in order within a quad, so at most one of the quad's two pairs becomes known in
any cycle. The x pair (position 1 against 0) starts in the cycle that position 1 is written, and the y pair
(position 2 against 0) in the cycle that position 2 is written, provided that the quad's position 0 came first. A
pair whose quad has no position 0, as in the second quad of 0, 1, 1, 2, 3, never starts. Both pairs share one
pipeline with a single set of multipliers. For a pair started in cycle b:

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - cycle
     - work on the pair
   * - b
     - seam move of the arriving sample into position 0's face frame
   * - b + 1
     - U and V differences against position 0, or one face width for an opposite face
   * - b + 2
     - partial products of the two differences, split at bit 10
   * - b + 3
     - squared length
   * - b + 4
     - leading-one key, merged into the quad's held key

Position 0's face, U and V and the quad's face size are read in place in cycles b and b + 1. The next quad's first
sample is written in cycle b + 1 at the earliest and replaces them only at the edge that ends that cycle, so they
hold long enough.

What travels with the quad along the six LOD stages is its clamp range and bias, as in release 1.2. The pairs'
results do not travel. Instead the quad keeps one held key, the larger of its two pair keys, where the plan had two
sets of square registers (Qx, Qy and their present bits, about 80 registers). One key of 9 bits and a nonzero bit
is enough for two reasons:

- The level depends on the pairs only through ``N = max(Qx, Qy)``, by way of its leading-one position e, the three
  bits f3 below it, and whether N is 0. The key {e, f3} never falls as Q grows, so the larger of the two keys is
  the key of N, and an absent pair (Q = 0) leaves the held key as it is.
- A quad closes in cycle t, on its position 3 or on the next quad's first sample, and its last pair started in
  cycle t - 1 at the latest, so both its keys are merged by the end of cycle t + 3. The log stage takes the held
  key in cycle t + 5 and clears it, and the level follows in cycle t + 6, as in release 1.2. The next quad's pairs
  start in cycle t + 1 at the earliest, so its first key lands on the edge that ends cycle t + 5 at the earliest.
  That is the edge on which the log stage takes the old key, and the new key then starts the next value. With
  positions 0, 1, 0, 1 the second quad's x key lands exactly on that edge. A quad without a pair, such as a lone
  position 0 or 3, reads zero, and no value of one quad reaches another.

Stalls freeze the ring, the pair pipeline, the held key and the LOD stages together, so these cycle counts hold in
unstalled cycles. The level leaves in exactly the cycle and with exactly the value of release 1.2.

.. list-table:: Quad LOD registers, from the netlists
   :header-rows: 1
   :widths: 50 25 25

   * - group
     - release 1.2
     - release 3.0
   * - sample FIFO slots
     - 768 (16 x 48)
     - 432 (9 x 48)
   * - positions kept for the pairs, with present bits
     - 120 (positions 0 to 2)
     - 40 (position 0)
   * - launch and move copies of the positions and the face width
     - 179
     - none
   * - pair stages (seam move, differences, products, squares)
     - 488 (x and y side by side)
     - 247 (one pair)
   * - held key and its nonzero bit
     - none
     - 10
   * - other (clamp range and bias along the stages, level queue, outputs)
     - 223
     - 215
   * - all
     - 1,778
     - 944

Texel store write data
~~~~~~~~~~~~~~~~~~~~~~

Fill texel (i, j) goes to SRAM ``{line[0], j, i}``, so SRAMs k and k + 4 take the same texel of a fill, and a fill
writes only the one that its line bit picks. Release 3.0 keeps one write-data register and one clock gate for each
such pair, loaded on every fill. The SRAM of the pair that is not written sees its write data change while its
write enable is low, and ignores it. This removes 128 registers and four clock gates. The store's contents, reads
and outputs are release 1.2's cycle for cycle. Only the write-data pins of an SRAM that does not write differ.

Projection masks and tap lanes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - module
     - release 1.2
     - release 3.0
   * - projection
     - stage 2 registers the two 18-bit masks of the product bits below the alignment cut beside the shifts
     - stage 3 decodes the masks from the registered shifts (36 registers fewer)
   * - tap generator
     - stage 2 keeps a copy of the face (3 bits) and the last texel index (10 bits) for each of the four lanes
     - one copy for all four lanes (39 registers fewer)

Both modules keep their ports and their stage timing, so their outputs are release 1.2's on every cycle.

Items not taken
~~~~~~~~~~~~~~~

The area table of release 1.2 (run record "Area table of release 1.2", section "Netlist area beyond the planned
changes") ranked five items beyond the planned changes. The quad LOD's positions and copies, the store's write data
and the tap lane copies are taken whole. From the projection's item only the masks are taken, and from the last
item the face width, which the new quad LOD forms in place from the 4-bit size. The constant product bits that the
table found in the quad LOD belong to registers that the new module replaced. The rest were left:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - item
     - estimate
     - why not taken
   * - alignment shifts formed before the reciprocal and carried as two shifts and two hidden bits instead of the
       exponents (72 registers)
     - about 21 um2 of registers
     - it changes the ports of the face select, reciprocal and projection modules, and every replaced module keeps
       its ports so that it can be compared with release 1.2's module at them
   * - the repeated size registers of projection stages 1 and 2 (8), the face select's constant hidden bit (1)
     - under 3 um2
     - not needed, since the netlist was already well past the 470 um2 that the freeze asked for
   * - descriptor fields read at the LOD stage instead of carried (about 180 registers)
     - about 50 um2
     - it would change which entry a quad uses when its descriptor is written in flight, which the interface
       specification fixes
   * - result FIFO depth
     - none
     - its 16 entries set when ``gnt_ready`` falls under ``res_ready`` backpressure, which the ports show

Proofs
~~~~~~

Each change was kept with the checks below, run on the module as frozen. CI runs every ``make`` target below but
``make check-lockstep-long``, with shorter random and enumerated runs, and ``make signoff-3.0`` runs the same set at
full length with the layout's checks.

.. list-table::
   :header-rows: 1
   :widths: 18 22 32 28

   * - piece
     - run
     - what it covers
     - what it does not cover
   * - blend row unit
     - ``make blend-units``
     - every fx, left operand (9 bits) and step (10 bits), 2^27 cases, against ``256*left + fx*step`` modulo
       2^17, and every fx, c0 and c1, 2^24 cases, against ``(256 - fx)*c0 + fx*c1`` exactly
     - the texel differences that feed the second row unit
   * - blend column unit
     - ``make blend-units``
     - every fy and every 17-bit r1 - r0, each at the smallest and largest r0 that the difference allows, 2^26
       cases, against ``(256 - fy)*r0 + fy*r1``
     - other values of r0, which enter only through the add and rest on that argument
   * - blend rounding unit
     - ``make blend-units``
     - every 24-bit sum, 2^24 cases, against ``(sum*257 + 32768) >> 16`` in 32 bits
     -
   * - blend stages 1 and 2
     - ``make blend-equiv``
     - the equivalence checker proves them equal to release 1.2's stages 1 and 2, at the substituted texels,
       the fractions and the valid bit
     - the stage-2 fraction registers (release 1.2's weights, release 3.0's copies), which the cut compares at
       stage 1 only
   * - whole filter
     - ``make blend-lockstep``
     - beside release 1.2's filter, every output in every cycle, for 20 million cycles of random texels,
       fractions, missing taps and valid gaps
     - it is a simulation, the only check on the texel differences, the wiring between units and the fraction
       copies
   * - quad LOD
     - ``make lod-compare``, ``make lod-pair``
     - beside release 1.2's module, every output in every cycle: own cases (180,000 sequences), every order of
       positions and idle cycles to a depth of 9 (1,953,125 sequences), every order with stalls to a depth of 8
       (1,679,616), 20 million random cycles with resets, and a four-state run in the simulator
     - orders longer than those depths, except at random
   * - sample ring bound
     - ``python3 model/fifo_bound.py``, the module's assertion, ``make lod-bound``
     - the search of a cycle model of the framing, the LOD stages and the FIFO over every input order (31,468
       states) finds at most 9 samples and 3 levels, and fails above the bound it is given (9 here, 16 for the
       earlier releases). The assertion runs in every simulation of the module. ``make lod-bound`` proves it on
       the RTL by k-induction, with a checker that keeps a copy of the ring in order from the head and asserts
       that the module's pointers, first-sample bits, LOD stages, level queue and quad framing agree with it.
       The induction closes at one clock cycle, and a base case of 15 cycles from reset goes with it.
     - nothing within the framing. The framing itself (strictly rising positions inside a quad, the global
       stall) is assumed from the request stage and not proved there.
   * - texel store
     - ``make check-store``
     - the equivalence checker proves every output and SRAM pin but the write data equal to release 1.2's, a
       k-induction proof with the open formal tools shows the write data equal in every cycle in which an SRAM
       writes, and a bench runs both modules side by side on directed cases and four random runs of 2 million
       cycles
     - the write data of an SRAM that does not write, which differ by design
   * - projection, tap generator
     - ``make recip-checks``
     - beside release 1.2's modules, every output in every cycle, on own cases and 20 million random cycles,
       each from a zero and a random start
     - it is a simulation
   * - whole block
     - ``make check-lockstep``, ``make check-lockstep-long``
     - release 1.2's RTL beside release 3.0's, every output at every falling edge of ``clk`` and ``pclk``:
       release 1.2's twelve bench runs, 2,880 own quad cases (0, 1, 0, 1; 0, 2, 0, 2; 0, 1, 1, 2, 3; 0 then 0,
       1; a full sample FIFO) with ``tap_ready`` low across each level stage, random runs with resets, and 24
       seeds of 10 million cycles outside CI
     - it is a simulation

Outline
~~~~~~~

The floorplan script sizes release 3.0's outline from its own netlist as it did release 1.0's: the scan-swapped
cells, plus the allowances for what the flow adds, divided by 54% less the taps' share, at an aspect of 1.45,
rounded to the site and row grid. The die keeps a margin of 2.16 um on each side of the core. Release 3.0's
settings cleared release 1.0's frozen core until the freeze and hold release 3.0's own core since. The figures are
those of the floorplan in ``make area-pin-list`` at commit 591b943, beside release 1.2's own floorplan, which kept
release 1.0's frozen core.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 1.2 (release 1.0's outline)
     - release 3.0 (frozen)
   * - standard cells after the scan swap
     - 5,411.9 um2, 7,501 scan flops
     - 4,140.1 um2, 5,736 scan flops
   * - allowances: hold buffers on the SRAM inputs, scan-enable and clock buffers
     - 1,720, 375 and 468 cells, 211.4 um2
     - 1,720, 286 and 358 cells, 191.1 um2
   * - tap and end cells
     - 1,857
     - 1,527
   * - eight SRAMs, 8.36 x 42 um each (LEF)
     - 2,809.0 um2
     - 2,809.0 um2
   * - starting utilization
     - 53.8%
     - 53.8%
   * - core
     - 151.416 x 104.220 um, 15,780.6 um2, aspect 1.453
     - 138.888 x 96.120 um, 13,349.9 um2, aspect 1.445
   * - die
     - 155.736 x 108.540 um, 16,903.6 um2, aspect 1.435
     - 143.208 x 100.440 um, 14,383.8 um2, aspect 1.426

The die is 14.9% smaller than release 1.2's and 1,616 um2 under the ceiling, and both core and die lie within the
required 1.3:1 to 1.6:1. On the chip the 256 blocks take 3.68 mm2 instead of 4.33 mm2. The starting utilization of
53.8% is the script's 54% after rounding to the grid.

Pins and floorplan
~~~~~~~~~~~~~~~~~~

The pins are release 1.1's, in the same order along each edge, with the same layers (M4 on the west edge, M5 on the
north and south edges) and shapes. Only their positions change, each inside its group's region on the new die.
``area/pin_list.py`` derives the committed list ``area/pins_3_0.txt`` from release 1.1's list and the outline
report. Each pin keeps its distance in tracks from the start of its group's region where the group fits. Where it
does not, the spare tracks between neighbours beyond the minimum of two shrink by one factor for the whole group,
so that clusters of pins stay clusters. A uniform rescale is never used, because the SRAM row keeps its 94.3 um and
the grant and fill group would pass its ends. The script checks its list before writing it: every port once, on its
release 1.1 edge and inside the die, on a track, inside its group's region, in release 1.1's order, with release
1.1's layer and shape, and clear of every other pin by the layer's spacing. ``make area-pin-list`` writes the list
for the outline that the floorplan reports and fails unless the committed list equals it. The floorplan stops on a
listed pin that lies on no edge of the die, so a list for another outline cannot be used.

.. list-table:: Pins on the frozen die (positions along the edge, um)
   :header-rows: 1
   :widths: 10 30 8 20 32

   * - edge
     - group
     - pins
     - region
     - pin centres, release 1.1 to release 3.0
   * - west
     - request
     - 104
     - 4.00 to 48.22
     - 4.056 to 34.872, then 4.068 to 34.884
   * - west
     - result
     - 66
     - 52.22 to 96.44
     - 56.280 to 79.512, then 52.260 to 75.492
   * - north
     - grant and fill, over the SRAM row
     - 205
     - 25.62 to 119.93
     - 37.740 to 125.004, then 25.692 to 112.956
   * - north
     - tap, east of the row
     - 122
     - 120.93 to 139.21
     - 133.068 to 144.684, then 121.020 to 132.636
   * - south
     - APB, ``pclk``, ``presetn`` and chain 16's scan pins
     - 81
     - 4.00 to 47.74
     - 4.044 to 51.852, then 4.044 to 47.676
   * - south
     - ``rst_n``, ``scan_en`` and the scan pins of chains 0 to 15
     - 34
     - 47.74 to 131.21
     - 51.948 to 143.724, then 47.772 to 131.196
   * - south
     - ``clk``, at the southeast corner
     - 1
     - 137.21 to 141.21
     - 149.772, then 137.244

The floorplan is release 1.0's, drawn again on the smaller outline from the same data flow. The eight SRAMs stand
in their row along the north edge, four facing pairs 94.3 um long, now from x = 25.62 to 119.93 um, with a strip
of 21.114 um east of them under the tap pins. The strip is 0.486 um narrower than release 1.0's, so that the rows at
both ends of the SRAM row stand just past an M5 strap pair (see "Closure, power and IR" below). The filter path
takes the northwest block and the band under the row, the address path the south band, and the APB slave and
descriptor table a box at the southwest corner. The regions
follow the units' cell areas, so the smaller outline moves the split between the bands and shrinks the northwest
block with no setting.

The one change is a region for the tap generator (``TAP_REGION``) at the top of the strip east of the SRAM row,
under the tap pins, sized from its share of the cells like the others. Release 1.2's placer put the tap generator
in the middle of the south band, and the tap requests crossed the block to their pins. Like the others, the region
holds its cells during the first placement only.

.. list-table:: Regions of the first placement (``make area-final``, release 3.0's settings with the narrower strip)
   :header-rows: 1
   :widths: 40 20 20 20

   * - region
     - cells, um2
     - region, um2
     - release 1.2, cells in region, um2
   * - northwest block and the band under the row (filter path)
     - 1,657.7
     - 3,674.1
     - 2,333.7 in 4,997.5
   * - south band and the rest of the strip (address path)
     - 1,981.7
     - 4,397.8
     - 2,865.1 in 6,160.5, with the tap generator
   * - top of the strip under the tap pins (tap generator)
     - 287.9
     - 643.7
     - none
   * - box at the southwest corner (APB slave, descriptor table)
     - 212.9
     - 478.3
     - 213.1 in 466.6

Each region is filled to 45% (release 1.2: about 47%), and the split between the north and south bands lies at y =
32.40 um (release 1.2: 36.45 um). The power grid is release 1.2's: M5 straps at a pitch of 10.8 um, the M8 mesh at
10.8 um and the M9 straps, which are the block's supply pins, at 21.6 um, each from the same offset at the core's
corner, with M5 straps at 2.7 um over the SRAMs. The spare cells keep release 1.0's grid of 8 columns by 6 rows,
and a cluster that would fall in the SRAM row's keep-out is left out.

Closure, power and IR
~~~~~~~~~~~~~~~~~~~~~

The first routed layout, built from the inputs of 407492a, passed every check of the whole sign-off but the IR drop
and the record, which had no row yet. The drop was 2.91% on ``VDD`` and 3.23% on ``VSS``, in the top rows just west
of the SRAM row. With release 1.0's strip the row began at x = 25.14 um on the smaller die, and the cell rows that
end at its west end stopped 10.7 um short of the nearest M5 strap pair, so they were fed only through their M2
rails. The narrower strip moves the row 0.486 um east, so that both of its ends stand just past a strap pair. The
layout built from the inputs of 5417a42 passed the whole sign-off (``make signoff-3.0``, SIGNOFF PASS with 29 checks
passed) and the own checks. The run record "Release 3.0, area recovery of the 1.0 GHz part" holds these runs.

.. list-table:: Release 3.0 against release 1.2, whole sign-offs and own checks on the final layouts
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - release 3.0
     - limit
   * - die
     - 16,903.6 um2
     - 14,383.8 um2
     - 16,000 um2
   * - setup at SS, func / shift
     - +32.1 / +7.1 ps
     - +43.1 / +20.3 ps
     - 0
   * - hold at FF
     - +8.5 ps
     - +8.7 ps
     - 0
   * - insertion delay at SS, own check
     - 289.7 ps
     - 264.9 ps
     - 350 ps
   * - skew at SS, SRAMs included, own check
     - 48.5 ps
     - 58.1 ps
     - 80 ps
   * - mean ``clk`` arrival at the port registers against release 1.2, SS / FF
     - reference
     - -23.8 / -13.7 ps
     - none, a new part
   * - hold buffers on SRAM inputs, area table
     - 166
     - 237
     - none
   * - SLVT share of cells
     - 5.3%
     - 5.3%
     - 35%
   * - utilization of the routed core
     - 56.1%
     - 55.8%
     - 54% at the start

The worst function path at SS runs from the reciprocal's output into the projection's first stage. The blend's
stage, the tightest in the flow's own timing, has +34.8 ps there against release 1.2's +26.6 ps. The SRAM inputs
take more hold buffers than release 1.2's, for the reason given in the run record "Release 3.0: first placement and
clock tree".

.. list-table:: Sign-off's power on the workload at 1.0 ns, mW, typical corner (estimates, 2.5 mW per SRAM)
   :header-rows: 1
   :widths: 40 20 20 20

   * - figure
     - release 1.2
     - release 3.0
     - change
   * - ``power_mw``
     - 38.60
     - 37.59
     - -1.01
   * - ``macro_power_mw``
     - 30.91
     - 30.91
     - -0.00
   * - ``clock_power_mw``
     - 1.54
     - 1.45
     - -0.09
   * - ``sequential_power_mw``
     - 3.39
     - 2.77
     - -0.62
   * - ``combinational_power_mw``
     - 2.76
     - 2.46
     - -0.30
   * - ``leakage_power_mw``
     - 1.08
     - 1.07
     - -0.01

Release 3.0 draws 37.6 mW against the ceiling of 40.0 mW, 2.6% less than release 1.2, so 256 blocks draw about
9.6 W on 3.68 mm2. The fewer registers take most of the saving, and the SRAMs draw what they drew in release 1.2.
The power per um2 of die is 14% higher.

The static IR drop inside the block is 1.51% on ``VDD`` (10.6 mV) and 1.54% on ``VSS`` (10.8 mV), against release
1.2's 1.15% and the limit of 1.60%. The worst point still lies in the top rows west of the SRAM row, about 7.7 um
from its west end, where release 1.2's lay on the SRAMs' own pins. The M9 straps stand where release 1.2's do, seven
per rail at 21.6 um, and end 8.1 um lower with the die. The 0.06% left on ``VSS`` is the smallest margin of any
release so far. Both figures rest on the SRAMs' typical-only model and the specification's 2.5 mW each, so they
are estimates.


Release 4.0: texel parity for the data-centre chip
--------------------------------------------------

The data-centre chip places 256 of the 1.0 GHz block, so it holds 2 MB of texel SRAM, and its
soft-error budget asks that an upset in that memory is detected and reported to the driver. Release
4.0 is release 3.0 with eight fakeram7_256x34 SRAMs in place of the 256x32 ones, two parity bits in
every texel word, an error log on APB and the interrupt output ``irq_parity``. It is a new part with
an outline, LEF, pin positions and M9 straps of its own. Releases 1.0 to 3.0 rebuild unchanged.

Its source is release 3.0's copy with the modules of ``parity/rtl/`` added and the patches of
``parity/`` applied over them (``make parity-source``), the 256x34 SRAM model among the cell models,
and the flow settings of ``flow/config_4_0.mk``. The layout builds in ``build/parity``, and the
sign-off level is ``tmu-4.0`` (``signoff/tmu_4_0.toml``, with the locked limits in
``signoff/tmu_4_0.limits.toml``).

.. list-table:: What stays and what changes
   :header-rows: 1
   :widths: 20 35 45

   * - item
     - release 3.0
     - release 4.0
   * - results, latencies, throughput, readies
     - release 1.2's, cycle for cycle
     - release 3.0's, cycle for cycle, at every port but ``irq_parity``
   * - APB map
     - descriptors at 0x00 to 0x3C
     - the same, and the parity registers at 0x60 to 0x68. Every other address answers as in
       release 3.0.
   * - SRAMs
     - eight fakeram7_256x32, 8.36 x 42 um
     - eight fakeram7_256x34, 8.93 x 42 um, behind a wrapper of their own
   * - ports
     - release 1.1's
     - the same, and ``irq_parity`` on the south edge beside the APB group, with a budget of 4 ns on
       ``pclk``
   * - limits
     - die at most 16,000 um2, power at most 40.0 mW, IR drop 1.60% per rail
     - the same, and the bench figures ``parity_detected_pct`` (at least 100) and
       ``parity_false_errors`` (0)
   * - frozen start in sign-off
     - release 1.2's final layout
     - release 3.0's final layout, with ``irq_parity`` the one port added to its pin order

Word layout and check
~~~~~~~~~~~~~~~~~~~~~

Every SRAM word holds the texel in bits [31:0] as before. Bit 32 is the even parity of bits [15:0] and
bit 33 the even parity of bits [31:16], so the XOR of each half with its parity bit is 0. A fill
writes both bits of each of its four words from the data it writes. For example, the texel
0x80402010 has one bit set in each byte, so both halves hold two set bits and the word is
0x0_80402010, while 0x000000FF gives 0x0_000000FF and 0x00000001 gives 0x1_00000001.

Every tap whose ``gnt_missing`` bit is clear is checked on the word that it reads, replay reads
included, and two taps that share one read are checked as two taps. A missing tap is not checked,
because its slot need not hold a filled word. A tap is in error when either half fails. The texels go
to the filter as read, so a result is release 3.0's bit for bit whether or not its taps are in error.
The driver learns of an error only through the log and the interrupt.

Registers and log
~~~~~~~~~~~~~~~~~

Three registers hold the log and its control: ``PAR_CONTROL`` at 0x60 (interrupt enable, inject,
the halves to inject and a pending bit), ``PAR_STATUS`` at 0x64 (error, overflow and a count of taps
in error that saturates at 65,535) and ``PAR_LOCATION`` at 0x68 (the slot and halves of the first tap
in error logged while the count was 0). They sit in the core domain beside the descriptor table and
are reached through the same four-phase handshake, so a transfer to them takes the same wait states
as a descriptor transfer. The fields, reset values and the exact edges of every rule below are in the
interface document, sections "Registers" and "Parity log (release 4.0)".

We chose 0x60 to 0x68 because release 3.0's bench probes 0x40, 0x41, 0x43, 0x44, 0x7C and the
addresses from 0x80 up and expects an error response with no wait state. With the registers out of
those places, release 3.0's bench runs unchanged on release 4.0.

The driver acknowledges what it has read rather than clearing the log. A write to ``PAR_STATUS``
with bit 0 set subtracts its bits [31:16] from the count. When the count reaches 0, error, overflow
and the location clear. When taps were counted between the driver's read and its acknowledge, the
count stays above 0, error and the interrupt stay set, and overflow is set, since the location now
belongs to an acknowledged error. A plain clear would have wiped such a tap, and if the controller
replaced its line before it was read again, the upset would never be reported. Taps in error at the
edge of an acknowledge are counted after the subtraction.

Overflow is set by a tap in error whose slot differs from the logged location, and by an acknowledge
that leaves the count above 0. A single upset is often read again by the neighbouring samples of a
quad, since their footprints share a column at the chosen level. Counting those reads raises the
count but not overflow, so overflow still tells the driver that a second word was hit.

Inject is one-shot. A ``PAR_CONTROL`` write with bit 1 set arms it at the edge L where it lands, and
the first fill whose write data are registered after L has the selected parity bits of its four
words inverted, which clears the pending bit. The fill whose data are registered at L itself, such as
a fill accepted at L - 1, is written with good parity. Bit 1 reads 0 and a write of 0 leaves the
pending bit alone, so a read-modify-write of ``PAR_CONTROL`` never arms a second injection or cancels
the pending one.

Interrupt and resets
~~~~~~~~~~~~~~~~~~~~

A core flag is loaded with error AND enable at every ``clk`` edge. It crosses into ``pclk`` through a
``tmu_sync`` and an output flop that takes the synchronized APB reset, as ``apb_pready`` does. So
``irq_parity`` rises at the third ``pclk`` edge after the flag rises in simulation, one edge later in
silicon when the first stage misses, and it is low from ``pclk`` edge 3 after ``presetn`` falls, within
the limit on ``clk`` that the interface document gives under "Resets". The flop is on the ``pclk`` scan
chain, so the output toggles during scan shift and the integrator masks it in test. The crossing is the
only new one and is listed in the sign-off configuration.

The log, ``PAR_CONTROL`` and the flag are configuration and take the APB reset in the core domain
(the descriptor table's reset), so an APB reset alone clears them, drops a pending injection and
brings ``irq_parity`` low. A core reset alone keeps them for the driver to read, and ``irq_parity``
stays as it is. The check pipeline (the lane registers' valid bits and the error vector) takes the
core reset, so no tap of the traffic that a core reset cuts off is counted after the reset. Taps in
error that arrive while the log is in reset are not counted. Neither reset changes the texel store, so
an injected or upset word stays in error until it is filled again.

Pipeline placement
~~~~~~~~~~~~~~~~~~

Parity is generated between the fill skid and the registered SRAM write data, one 16-input XOR tree per
half beside the write-data multiplexer, so the SRAM inputs are still driven straight from flops. The
write-data registers of each SRAM pair widen to 34 bits, and the inversion for inject is applied in the
same cycle.

The check stays off the SRAM-to-crossbar path, which starts with the SRAM's 218 ps clock-to-output.
The crossbar's lane registers widen to 34 bits, each with a valid bit, and the check runs on them in
the next cycle. Each lane's 11-bit slot is carried beside it from the bank address stage through the
SRAM stage for the location. The error vector (per lane the error bit, the halves and the slot) is
registered before the log, so the count's adder and the location multiplexer have a cycle of their
own. For a grant accepted at edge G with one read slot and no fill ahead, the lane registers load at
G + 3, the error vector at G + 4 and the log at G + 5, while the result leaves at G + 10 as before.

The parity check sits with the crossbar and corner-substitute cells in the band under the SRAM row,
and the log next to the descriptor table's core half.

Estimate
~~~~~~~~

.. list-table:: Area at synthesis (estimate)
   :header-rows: 1
   :widths: 70 30

   * - part
     - um2
   * - release 3.0's netlist
     - 6,530.9
   * - SRAMs, 8 x (375.1 - 351.1) of LEF outline
     - +192
   * - parity generation and check, about 250 XOR2
     - +36
   * - lane parity bits and slots carried through two stages, log, control and synchronizer, about
       200 flops
     - +60
   * - APB decode, acknowledge subtraction and read multiplexer
     - +25
   * - all
     - about 6,840

With release 3.0's ratio of die to netlist (2.20) the die comes to about 15,050 um2, under the ceiling
of 16,000 um2. The SRAM row grows by 4.6 um to about 98.9 um, which a die about 147 um wide holds with
release 3.0's channels. Power on the workload rises by about 0.6 mW (wider SRAM pins and the XOR trees)
to about 38.2 mW against the ceiling of 40.0 mW. These figures are estimates made before synthesis,
and they rest on the SRAMs' abstract and typical-only models.

Release 3.0 closed its IR drop at 1.54% of 1.60%, and its worst point lies in the top rows 7.7 um west
of the SRAM row, where the longer row narrows the block. Release 4.0's grid therefore adds M5 strap
pairs through the cell rows beside both ends of the row, found by query from the macros' positions,
and the parity logic goes in the band under the row rather than in that corner. The flow's own grid
analysis at the first placement must read at most 1.50% on each rail before the layout goes on.

Outline
~~~~~~~

The floorplan script sizes release 4.0's outline from its frozen netlist as it did release 3.0's: the
scan-swapped cells, plus the allowances for what the flow adds, divided by 54% less the taps' share, at an
aspect of 1.45, rounded to the site and row grid, with a margin of 2.16 um round the core. The figures are those
of the floorplan of the RTL that release 4.0 froze at a46f826 (its RTL is that of 2b2cd56), whose core
``flow/config_4_0.mk`` has held since.

.. list-table:: Outline derivation
   :header-rows: 1
   :widths: 40 30 30

   * - item
     - release 3.0
     - release 4.0 (frozen)
   * - netlist at synthesis, SRAMs at their LEF outline
     - 6,530.9 um2, 24,583 cells
     - 6,889.4 um2, 25,562 cells
   * - standard cells after the scan swap
     - 4,140.1 um2, 5,736 scan flops
     - 4,327.9 um2, 6,022 scan flops
   * - allowances: hold buffers on the SRAM inputs, scan-enable and clock buffers
     - 1,720, 286 and 358 cells, 191.1 um2
     - 1,800, 301 and 376 cells, 200.3 um2
   * - tap and end cells
     - 1,527
     - 1,563
   * - eight SRAMs (LEF outline)
     - 8.36 x 42 um each, 2,809.0 um2
     - 8.93 x 42 um each, 3,000.5 um2
   * - starting utilization
     - 53.8%
     - 54.0%
   * - core
     - 138.888 x 96.120 um, aspect 1.445
     - 142.776 x 98.280 um, 14,032.0 um2, aspect 1.453
   * - die
     - 143.208 x 100.440 um, 14,383.8 um2, aspect 1.426
     - 147.096 x 102.600 um, 15,092.1 um2, aspect 1.434

The die is 708 um2 larger than release 3.0's, close to the estimate of about 15,050 um2, and 908 um2 under the
ceiling of 16,000 um2. The SRAM row is 98.9 um long, from x 24.46 to 123.34 um.

The pins are release 3.0's, in the same order along each edge, with the same layers and shapes, respaced inside
each group's region of the new die by ``parity/pin_list.py`` from ``area/pins_3_0.txt`` into
``parity/pins_4_0.txt``. ``irq_parity`` is added on the south edge on M5, with ``apb_pready``'s shape, right
after the APB group at x 47.77 um, so the next pin east of it, ``rst_n``, follows it in the order. ``make
parity-pin-list`` writes the list for the outline that the floorplan reports and fails unless the committed list
equals it.

Model of the parity log
~~~~~~~~~~~~~~~~~~~~~~~

The model's parity part (``model/tmu_parity.py``) sits beside the locked model and leaves its results
alone. It gives the word layout with inject, and a cycle model of the log in the core domain, which
takes per ``clk`` edge the error vector, the acknowledges and ``PAR_CONTROL`` writes that land and the
fills' write-data registrations. It returns count, overflow, error, location, halves, pending, the
injected fills and the core flag at every edge. ``python3 model/tmu_parity.py --self-test`` runs its
worked cases, and ``make parity-model`` holds it against release 4.0's RTL on recorded traffic.


Verification
------------

The specification and a bit-exact Python model (``model/``) come before the RTL. The model derives
the seam tables from the cube's geometry and writes the test vectors in ``tests/cases/``. The
self-checking testbench is written from this specification apart from the RTL. Its controller model
keeps its own line table and follows the rules of ``doc/interface.rst``. The bench checks each tap
request and result against the model, the latencies of uncontended samples and the ready outputs
against the rules of ``doc/interface.rst``, no unknown value on a control output, and in every cycle
that ``res_rgba`` holds while ``res_valid`` is low. Each run
starts with a fill and a grant held through the first reset, which must be accepted exactly in the
first cycle after it.

The bench has the twelve runs below, named by their arguments as in ``design.json``. The seams,
special and malformed runs send the first half of their stream with every port ready, checking the
request-to-tap rule on back-to-back quads, and the second half with gaps, misses and backpressure
on every port.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - run
     - what it covers
   * - ``test=workload,case=workload``
     - the workload stream of 2,000 requests with seams, misses and fills, every port ready and no
       gaps, giving the figures below and the window of activity for power
   * - ``test=seams,case=seams``
     - quads across each of the 24 face edges, so each of the 12 seams from both sides, and at each
       of the 8 corners with position 0 on each of its three faces, at face sizes 1, 8, 64 and 1024
   * - ``test=sizes,case=sizes``
     - faces of size 1 and 1024, the 1x1 level with its taps in one bank so that grants need two
       and three slots, then back-to-back grants with forced collisions and taps that share a slot
   * - ``test=special,case=special``
     - zeros, denormals, infinities, NaNs, ties, directions on and next to edges, extreme exponent
       ratios, random mantissas at level 0 on 1024 faces, out-of-range descriptor fields, level
       rounding ties, quads for each leading-one position of the LOD, the largest footprints and
       quads with a pair on opposite faces
   * - ``test=malformed,case=malformed``
     - repeated, skipped, reordered and single positions, mixed ``req_desc`` in a quad, gaps inside
       quads, then grants with two to four missing bits
   * - ``test=backpressure,case=seams,seed=2``
     - long ``tap_ready`` and ``res_ready`` low periods, the result FIFO full with 16 grants owed
       and ``gnt_ready`` held low, with nothing lost and the order kept
   * - ``test=apb,case=midstream``
     - every register with the unused bits written, 12 error addresses, back-to-back descriptor and
       error transfers, a quad accepted at the fourth and at the fifth ``clk`` edge after a descriptor
       write starts, then all 16 entries written again under traffic, each quad matching the old or
       the new entries whole
   * - ``test=reset_core,case=seams,seed=3``
     - a long ``rst_n`` pulse in mid-traffic with every entry read back, short pulses at eight phases
       of a pending write and of a pending read, and a request, a fill and a grant held through a
       core reset and accepted in the first cycle after it
   * - ``test=reset_apb,case=seams,seed=4``
     - ``presetn`` pulses of 0.6 to 35 ns at six phases, in mid-traffic and during a pending write,
       an error transfer in the first cycle after the reset, and the entries read back, with core
       traffic running throughout. A 0.4 ns pulse is then swept over a ``pclk`` cycle around a
       write's acknowledge, and each pulse is followed at once by an error transfer or a read of
       the written entry, which must not take the old completion.
   * - ``test=store_order,case=filter,seed=5``
     - the model's filter vectors through fills and grants, 300 random vectors under backpressure,
       then 16 rounds of directed orders on one line (see the model checking below)
   * - ``test=random,case=workload,seed=7``
     - the workload stream with everything random, gaps inside quads, ``tap_ready`` and
       ``res_ready`` low a fifth of the time with long low periods, misses of up to 30 cycles, fill
       and grant gaps, and the controller's choice of victim line changing
   * - ``test=store_cases,seed=6``
     - the store's directed cases with every acceptance, ready and result checked to the cycle: a
       fill and a grant in one cycle, replays before the next grant and before fills, a grant in
       every cycle, a full and a single result credit, results arriving as the head leaves, a grant
       with its line's last fill, and a replacing fill held behind a waiting grant

The throughput figure is 100 x results / (cycles from the first to the last result, inclusive, less
the fill and replay slots). The latency figures are the largest latencies of samples that met no
stall.

The figures below come from the whole sign-off of the release layout (commit 319876c), in which all
twelve runs passed on the RTL. The same runs passed on the
synthesized and on the final netlist, each from three random start states and from all ones, with the
latency assertions on every uncontended sample.

.. list-table::
   :header-rows: 1
   :widths: 28 14 22 36

   * - figure
     - value
     - limit
     - run
   * - ``throughput_pct``
     - 100.00
     - one sample per cycle
     - ``test=workload,case=workload``
   * - ``req_to_tap_cycles``
     - 24
     - 26
     - ``test=workload,case=workload``
   * - ``gnt_to_res_cycles``
     - 12
     - 13
     - ``test=workload,case=workload``
   * - ``cycles``
     - 7,961
     -
     - ``test=workload,case=workload``
   * - lines covered
     - 99.9% (799 of 800)
     - 90%
     - all twelve runs
   * - branches covered
     - 99.5% (394 of 396)
     - 90%
     - all twelve runs
   * - mutants caught
     - 30 of 30, and 20 of 20 in control logic
     - 26 of 30, 14 of 20
     - all twelve runs

The line not reached is the default arm of the tap remap table, and the two branches not reached
are that arm and the size clamp in the projection. Three mutants were set aside by rule and redrawn,
because each changes only an SRAM's idle pins, unused reads, the order of words or scan mode. In the
sign-off of the second pass in ``runs/first-route.rst`` (RTL of c8082fb), mutant 28 survived. It held
``!request`` at 1 in the start logic of the APB slave (``rtl/tmu_apb.v`` at c8082fb, line 46), and
studying it led to the change of 7096a41 described under RTL freeze.

Test vector files are written by the model's generator and read with ``$readmemh``. Each holds one
item per line in fixed-width hexadecimal, MSB first, after an optional first line starting with
``//`` that says it is generated and by what.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - file
     - line
   * - ``NAME.desc.hex``
     - 16 lines of 8 digits, the descriptor register values to program before traffic
   * - ``NAME.req.hex``
     - 27 digits, ``{4'h0, 2'b00, quad[1:0], desc[3:0], x[31:0], y[31:0], z[31:0]}``
   * - ``NAME.tap.hex``
     - 30 digits, the expected tap request of the request on the same line, ``{face[11:0],
       x[39:0], y[39:0], level[3:0], frac_x[7:0], frac_y[7:0], missing[3:0], desc[3:0]}``
   * - ``NAME.tapalt.hex``, ``NAME.descalt.hex``
     - the taps expected if all quads used the new entries, and the 16 new values, for a case
       with a descriptor write in mid-stream. Each quad must match one of the two tap files whole.
   * - ``NAME.flt.hex``
     - 41 digits, ``{missing[3:0], frac_x[7:0], frac_y[7:0], t3[31:0], t2[31:0], t1[31:0],
       t0[31:0]}``
   * - ``NAME.res.hex``
     - 16 digits, the expected ``res_rgba`` of the filter vector on the same line
   * - ``NAME.count.hex``
     - one line of 8 digits, the number of lines in the ``.req.hex`` or ``.flt.hex`` file

Release 1.1 bench
~~~~~~~~~~~~~~~~~

The release 1.1 bench, case generator and model are patches in ``eco/`` that ``make eco-source``
applies to the copy, which keeps the twelve runs above. The bench reads the cases that the patched
generator writes into the copy. Its APB write task predicts the descriptor rule on every write of
every run. A refused write must complete with ``apb_pslverr`` high and ``apb_prdata`` 0, with no
wait state when the slave is idle, and the bench's copy of the table keeps the old entry, which
every later read checks. A taken write must complete without ``apb_pslverr``. The generator stops
on a descriptor table that the rule would refuse. Of the cases only special had such entries. The
workload draws its levels at random, but its table passes the rule and is unchanged, so its
activity for power is that of release 1.0.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - run
     - what release 1.1 adds
   * - every run
     - the rule predicted on each write. The apb, reset_core and reset_apb runs wrote random words,
       and each word is now changed to one that the rule takes, with no extra draw, so every run
       but apb and reset_apb keeps the traffic of release 1.0 cycle for cycle.
   * - ``test=special,case=special``
     - entries 1 and 5 to 9, which held sizes 11 to 15 or ``min_level`` above ``max_level``, now
       hold the values that the core used for them (size 10, levels 3 to 3 for entry 5), and every
       earlier tap stays the same. Then 46 quads on 1024 faces in which one bit after the leading
       one of a pair's N, held at 0 or 1, changes the level. They show all 60 such faults (two
       pairs, five byte groups of N, three bits, two values) and bring the case to 2,412 requests.
   * - ``test=apb,case=midstream``
     - on every entry, back to back: size 10 taken and 11 refused, ``min_level`` equal to
       ``max_level`` taken and one above it refused, both faults at once refused, and each refused
       write followed at once by a read of the old entry. Then the examples of the descriptor rule,
       every size, every pair of levels, random words mixed with error transfers and reads, and
       refused writes to the entries in use during traffic, with every quad's taps those of the
       case's entries.
   * - ``test=reset_apb,case=seams,seed=4``
     - a third sweep of the 0.4 ns pulse around a write's acknowledge, followed at once by a
       refused write to entry 3, which must complete as the error transfer of the first sweep does
       and leave the entry at 0. Then four pulses of 30 to 62 ns, each followed by a refused write
       started as ``presetn`` rises, which must complete at ``pclk`` edge 7, a read of the cleared
       entry, and a taken and a refused write back to back. Last, a descriptor read and a taken
       write started as ``presetn`` rises after each of four pulses of 30.5 to 62 ns, with
       ``apb_psel`` high while the slave is in reset. Each must complete at edge 7 plus the wait
       states of the same transfer at an idle slave (edge 10), the read with 0 and the write
       landed.

The figures below come from the function checks of the copy at commit d4a6a5a (``signoff run
signoff/tmu_1_1.toml --only design,bench,coverage,mutants``), which adds the special case's LOD
quads and the reset_apb run's transfers after the reset to the bench and cases of 4bbba71. All
twelve runs passed on the release 1.1 RTL. The release 1.0 bench passed all twelve on the release
1.0 RTL at 4bbba71 and is unchanged since. The netlist runs of release 1.1 were not part of these
checks.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - figure
     - release 1.1 (d4a6a5a)
     - release 1.0 (319876c)
     - limit
   * - bench items passed
     - 16 of 16
     - 16 of 16
     - all
   * - ``throughput_pct``, ``req_to_tap_cycles``, ``gnt_to_res_cycles``
     - 100.00, 24, 12
     - 100.00, 24, 12
     - one sample per cycle, 26, 13
   * - lines covered
     - 99.9% (798 of 799)
     - 99.9% (799 of 800)
     - 90%
   * - branches covered
     - 99.5% (392 of 394)
     - 99.5% (394 of 396)
     - 90%
   * - mutants caught
     - 30 of 30, and 20 of 20 in control logic
     - 30 of 30, and 20 of 20 in control logic
     - 26 of 30, 14 of 20

The rule makes the upper arm of the size clamp in ``tmu_addr_ctrl`` unreachable, because no entry
can hold a size above 10, so ``signoff/tmu_1_1.toml`` excludes it from coverage with that reason.
The line and the two branches not reached are those of release 1.0. The default draw holds one
mutant of the rule, which makes every write refused and so fails every run, and
``tests/mutants/README.rst`` gives three more draws. Those with seeds 7 and 11 left mutants 6 and
26 until the LOD quads and the transfers after the reset were added, and now catch 30 of 30 and 20
of 20. The draw with seed 3 leaves mutant 91 of release 1.0. Each check of the rule was also seen
to fail on the release 1.0 RTL, which has no rule, and on copies of the rule that take size 11,
refuse size 10, refuse equal levels or drop either condition, and on copies of the slave that
answer every error transfer with the write data on ``apb_prdata`` or after a wait state. The
transfers after the reset were seen to fail on a copy of the slave whose request flop has no reset.

Store model checking
~~~~~~~~~~~~~~~~~~~~

The ordering and replay rules of the texel store were model-checked in Murphi before the store's
RTL was written. The protocol model follows the tap, grant and fill messages between the unit and
the controller, with three texel addresses competing for two lines of two fill blocks each and three
samples between tap and grant. It checks that a grant reads only blocks filled with its own address
and that every sample is granted from every reachable state. The store pipeline model follows the
grant and fill skids, the slot arbiter with its replays, the bank address registers, the SRAM and
the result credits cycle by cycle, with the RTL's equations, and a core reset may come in any cycle.
It checks that every read sees the latest fill accepted before or with its grant, that results keep
grant order, that no transfer finds its skid busy, and that each ready is high exactly when the
ready rules of ``doc/interface.rst`` say.

Each model has a variant constant. Variant 0 is the design and must pass. Every other variant
breaks one rule and must stop on its own error, so each check has been seen to fail once. Both
models run outside CI with ``make model``, which builds them under ``build/model/murphi/``, in
about five minutes on four threads.

.. list-table::
   :header-rows: 1
   :widths: 12 8 52 14 14

   * - model
     - variant
     - result
     - states
     - time
   * - protocol
     - 0
     - no error, liveness included
     - 12,715
     - 14 s
   * - protocol
     - 1
     - the controller unpins a line when it first offers the grant, and the grant reads another
       address's texels
     - 2,529
     - 1 s
   * - protocol
     - 2
     - a replacing fill offered in the cycle in which the last old grant is accepted, same error
     - 2,606
     - under 1 s
   * - protocol
     - 3
     - a grant served before a fill accepted in the same cycle reads a block never filled
     - 298
     - under 1 s
   * - protocol
     - 4
     - a tap pins a line's old texels while the line is being replaced, and liveness fails
       (deadlock)
     - 10,147
     - 16 s
   * - store pipeline
     - 0
     - no error
     - 174,632
     - 96 s
   * - store pipeline
     - 1
     - a grant wins over a same-cycle fill, and a read misses the latest fill
     - 28,714
     - 1 s
   * - store pipeline
     - 2
     - ``gnt_ready`` ignores the replays of the grant just accepted, and the grant skid is
       overwritten
     - 6,176
     - under 1 s
   * - store pipeline
     - 3
     - credits count the result FIFO only, and the FIFO overflows
     - 384,860
     - 77 s
   * - store pipeline
     - 4
     - ``fill_ready`` ignores an older grant's replays, and the fill skid is overwritten
     - 34,665
     - 1 s
   * - store pipeline
     - 5
     - ``gnt_ready`` waits for an empty grant skid, a one-cycle bubble after every grant
     - 4,216
     - under 1 s
   * - store pipeline
     - 6
     - a result taken with nothing behind it returns no credit, and credits leak
     - 144,144
     - 11 s
   * - store pipeline
     - 7
     - a result takes the head while older results wait, and results leave out of order
     - 174,536
     - 22 s

The models made us decide the rules below, which the RTL and ``doc/interface.rst`` now follow. The
fourth was a new finding. If a tap that hits a line being replaced pinned the old texels, the
replacing fill would have to wait for that tap's grant, which waits in order behind the older sample
that needs the fill.

- A fill and a grant accepted in the same cycle go fill first.
- The controller pins a line until the grants that read it are accepted, not just offered.
- A replacing fill is offered only after the last grant on the old texels was accepted in an earlier
  cycle.
- A tap on a line that is being replaced waits for the new texels rather than pin the old ones.
- The conflict count is taken at the pins, and credits count results still in the pipeline.
- ``fill_ready`` falls while a fill waits behind an older grant's read slots.
- A result goes straight into the FIFO's head register only when no entry waits.
- At a core reset a fill whose write data were registered at edge 2 or earlier is written, and one
  registered at edge 3 or still in the fill skid is lost.

The models leave out a good deal, so that each runs in minutes. The store pipeline model has 3 taps
instead of 4, 2 banks (one of 3 words, one of a single word), a 3-entry result FIFO instead of 16,
and only 2 stages after the SRAM, which carry a sample's place in the result order and no texels. It
watches one texel word per run, which is enough because all words behave alike. The protocol model
lets each sample read one line, while a sample across a seam reads up to four, and has one result
entry for the 16. ``BANKS``, the filter arithmetic, the clock gates and the reset synchronizers are
not modelled, and the bench alone covers them.

Each counterexample of the store pipeline model is a directed order in the bench, and the protocol
model's counterexamples are the controller rules that the bench's controller model keeps.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - counterexample
     - in the bench
   * - protocol 1 and 2
     - the controller model replaces a line only after its last grant was accepted in an earlier
       cycle, also while the result FIFO is full (``test=backpressure,case=seams,seed=2``), and
       ``test=store_order,case=filter,seed=5`` offers a replacing fill right behind a three-slot
       grant on the old texels
   * - protocol 3, store pipeline 1
     - a fill and a grant on one line in one cycle, in ``test=store_order,case=filter,seed=5`` and
       throughout the workload
   * - protocol 4
     - the controller model gives a replaced line its new address at once, so a tap on the old
       texels misses. No run drives the deadlocking order itself.
   * - store pipeline 2 and 5
     - back-to-back two- and three-slot grants in ``test=sizes,case=sizes``, with ``gnt_ready``
       checked in every cycle
   * - store pipeline 3 and 6
     - 16 grants owed with ``res_ready`` low in ``test=backpressure,case=seams,seed=2``
   * - store pipeline 4
     - fills right behind three-slot grants in ``test=store_order,case=filter,seed=5``
   * - store pipeline 7
     - results checked in grant order in every run, with ``res_ready`` low at random in the busy
       runs
