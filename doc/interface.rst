Medellin-MHV interface
======================

This is what is seen at the ports and registers of ``mhv_top`` and ``mhv_tile``. It is complete enough to verify
the block from, and it gives the outcome wherever two requests can meet on one address or resource.

Top ports
---------

All ports of the candidate, result and fill interfaces are sampled and driven on the rising edge of ``clk``.
The AHB-Lite ports use ``hclk``. A transfer on a valid/ready interface happens in a cycle in which both are high.
Valid may fall, and the data change, in any cycle without a transfer.

================ ===== ======= ====== =============================================================
Port             Dir   Width   Edge   Function
================ ===== ======= ====== =============================================================
clk              in    1       south  core clock, 850 MHz, southwest corner
rst_n            in    1       south  core reset, active low, asynchronous to clk
hclk             in    1       south  fabric clock, 400 MHz
hresetn          in    1       south  fabric reset, active low, asynchronous to hclk
cand_valid       in    1       west   candidate valid
cand_data        in    384     west   candidate (format below)
cand_ready       out   1       west   candidate ready
res_valid        out   1       west   result valid
res_data         out   160     west   result (format below)
res_ready        in    1       west   result ready
fill_valid       in    1       south  fill valid
fill_addr        in    10      south  fill address (format below)
fill_data        in    256     south  fill data
fill_ready       out   1       south  fill ready
hsel             in    1       south  AHB-Lite select
haddr            in    12      south  AHB-Lite address
htrans           in    2       south  AHB-Lite transfer type
hwrite           in    1       south  AHB-Lite write
hsize            in    3       south  AHB-Lite size
hwdata           in    32      south  AHB-Lite write data
hready           in    1       south  AHB-Lite ready (bus)
hreadyout        out   1       south  AHB-Lite ready (this slave)
hrdata           out   32      south  AHB-Lite read data
hresp            out   1       south  AHB-Lite response (1 = ERROR)
scan_en          in    1       south  scan shift enable
scan_in          in    36      south  scan chain inputs
scan_out         out   36      south  scan chain outputs
================ ===== ======= ====== =============================================================

Scan chain ``2*t + c`` is chain ``c`` of tile ``t`` (t = 0 to 15, c = 0 or 1). Chains 32 to 34 are the top's
core-domain chains and chain 35 its fabric-domain chain. Tiles 0 to 7 form the south row from west to east and
tiles 8 to 15 the north row from west to east.

Candidate
~~~~~~~~~

=========== ========= =================================================================
Bits        Field     Meaning
=========== ========= =================================================================
31:0        org_x     ray origin, world space, binary32
63:32       org_y
95:64       org_z
127:96      dir_x     ray direction, world space
159:128     dir_y
191:160     dir_z
223:192     time      ray time, used as the interpolation weight
255:224     tmin      interval start
287:256     tmax      interval end
311:288     prim_id   primitive ID (reported, used to break ties)
319:312     inst_id   instance ID (reported, used to break ties)
325:320     slot      reorder slot of the ray, 0 to 63
326         first     first candidate of the ray
327         last      last candidate of the ray
334:328     tri_idx   vertex cache entry, 0 to 127
340:335     inst_idx  transform cache entry, 0 to 63
383:341     reserved  ignored
=========== ========= =================================================================

Result
~~~~~~

=========== ========= =================================================================
Bits        Field     Meaning
=========== ========= =================================================================
31:0        t         distance of the closest hit, in units of the ray direction
63:32       u         barycentric u of the closest hit
95:64       v         barycentric v of the closest hit
119:96      prim_id   primitive ID of the closest hit
127:120     inst_id   instance ID of the closest hit
133:128     slot      reorder slot of the ray
134         hit       the ray hit at least one candidate
159:135     zero
=========== ========= =================================================================

A ray with no hit returns ``hit`` = 0 and zeros in ``t``, ``u``, ``v``, ``prim_id`` and ``inst_id``.

Fill
~~~~

=========== ========= =================================================================
Bits        Field     Meaning
=========== ========= =================================================================
9           table     0 transform cache, 1 vertex cache
8:7         k         transform row or vertex, 0 to 2
6:0         entry     transform entry 0 to 63 (bit 6 must be 0), or vertex entry 0 to 127
=========== ========= =================================================================

For a transform fill, ``fill_data[127:0]`` is row ``k`` of keyframe a as ``{m[k][3], m[k][2], m[k][1], m[k][0]}``
and ``fill_data[255:128]`` the same row of keyframe b. The transform maps world space to object space:
``x_obj[k] = m[k][0]*x + m[k][1]*y + m[k][2]*z + m[k][3]``. For a vertex fill, ``fill_data[127:0]`` is vertex ``k``
of keyframe a as ``{unused, z, y, x}`` and ``fill_data[255:128]`` the same vertex of keyframe b. A fill with
``k`` = 3, or a transform fill with entry bit 6 set, is accepted and dropped, and sets ERR.FILL_ADDR. An entry
that was never filled, or whose fill was lost to a core reset, holds undefined data.

Ordering and outcomes
---------------------

Fills and candidates
~~~~~~~~~~~~~~~~~~~~

Fills and candidates are ordered by the cycle of their acceptance. A fill and a candidate accepted in the same
cycle are ordered fill first. A candidate reads exactly the cache content written by all fills ordered before it,
and by none ordered after it. A fill that the interlock holds keeps ``fill_ready`` low once the fill buffer is
full. Nothing else is promised about the time from acceptance to the SRAM write.

Slots
~~~~~

Each of the 64 slots is FREE, OPEN (a first candidate has been accepted, the last not yet) or CLOSED (the last
candidate has been accepted). Candidates are judged one at a time in acceptance order. A result accepted on the
result port in the same cycle as a candidate, or earlier, frees its slot before that candidate is judged.

============================================== ===================================================================
Candidate                                       Outcome
============================================== ===================================================================
first, slot FREE                                slot OPEN (CLOSED if also last), appended to the issue order
first, slot OPEN or CLOSED                      dropped, ERR.SLOT_BUSY set, the existing ray continues
not first, slot OPEN                            dispatched, the slot becomes CLOSED if last
not first, slot FREE or CLOSED                  dropped, ERR.SLOT_CLOSED set
============================================== ===================================================================

A dropped candidate is accepted normally and counted in CAND_COUNT, but is never dispatched and gives no result.
ERR_INFO records the slot of the first candidate error after ERR was last all clear.

Merge
~~~~~

Results of one ray merge into its entry in dispatch order. A miss changes nothing. A hit replaces the entry if the
entry holds no hit, or if the hit is smaller in the first of these keys that differs:

#. ``t`` as a number, with +0 equal to -0
#. ``prim_id``
#. ``inst_id``
#. ``t`` as an unsigned 32-bit word, so +0 comes before -0
#. ``u`` as an unsigned 32-bit word
#. ``v`` as an unsigned 32-bit word

The keys cover every field of the result, so the ray is reported with the same result whatever the order of its
candidates. Two results of one ray can reach the merge one cycle apart, and the second sees the first.
The entry is complete once the result of the candidate with ``last`` set has merged.

Retirement
~~~~~~~~~~

Complete rays leave on the result port in issue order, the order of acceptance of their first candidates. A ray that
is complete waits for every ray issued before it. ``res_valid`` stays high with the same ``res_data`` until
``res_ready`` is high, and each ray is given exactly once. While ``res_ready`` is high, complete rays at the head
leave one every three cycles, and the read of a head that holds a hit waits one cycle for each hit that merges in its
cycle. Results never leave faster. That is more than the one candidate every four cycles that the block accepts.
The slot becomes FREE in the cycle in which its result is accepted.

When the fill interlock holds neither a candidate nor the one ahead of it, the candidate's result merges at most
139 cycles after the cycle of its acceptance: up to 8 cycles to its dispatch slot, 2 to beat 0 at the tile's pins,
124 in the tile, up to 4 in the gather chain and 1 in the merge.

Tile ports
----------

============ ===== ======= =============================================================================
Port         Dir   Width   Function
============ ===== ======= =============================================================================
clk          in    1       core clock, at the middle of the north edge
rst_n        in    1       synchronous reset, active low
load_valid   in    1       a beat is on load_data
load_first   in    1       beat 0 of a candidate
load_data    in    64      beat
done_valid   out   1       one-cycle pulse with a result
done_hit     out   1       hit
done_t       out   32      t (zero on a miss)
done_u       out   32      u (zero on a miss)
done_v       out   32      v (zero on a miss)
done_tag     out   40      tag of the candidate
scan_en      in    1       scan shift enable
scan_in      in    2       scan chain inputs
scan_out     out   2       scan chain outputs
============ ===== ======= =============================================================================

Every load and done bit is registered at the pins. The boundary budget is half the period on each side. All done
outputs are zero whenever ``done_valid`` is low.

Beats
~~~~~

A candidate is 28 beats in consecutive cycles, ``load_valid`` high on each and ``load_first`` on beat 0. Candidates
start exactly a multiple of 64 cycles apart. ``done_valid`` pulses once per candidate, a fixed number of cycles
after beat 0 (given by the schedule as ``DONE_CYCLE + 1``).

========= ===================== ======================
Beat      High word             Low word
========= ===================== ======================
0         tmin                  time
1         org_y                 org_x
2         dir_x                 org_z
3         dir_z                 dir_y
4+4k      Ta[k][1]              Ta[k][0]
5+4k      Ta[k][3]              Ta[k][2]
6+4k      Tb[k][1]              Tb[k][0]
7+4k      Tb[k][3]              Tb[k][2]
16+4k     Va[k].y               Va[k].x
17+4k     extra a, k            Va[k].z
18+4k     Vb[k].y               Vb[k].x
19+4k     extra b, k            Vb[k].z
========= ===================== ======================

``k`` is 0 to 2, ``Ta``/``Tb`` are transform rows of keyframes a and b, and ``Va``/``Vb`` the vertices. The extra
words are: tmax in beat 17, ``tag[31:0]`` in beat 19, ``{24'b0, tag[39:32]}`` in beat 21, and zero in beats 23,
25 and 27. The tag is ``{last, first, slot[5:0], inst_id[7:0], prim_id[23:0]}``, and the tile returns it unchanged.

Registers
---------

The registers are reached over AHB-Lite. Only 32-bit transfers (``hsize`` = 2) at word-aligned addresses are
legal. Any other transfer ends with a two-cycle ERROR response and has no effect. The registers live in the core
domain, so each access takes a handshake of a few core and fabric cycles, during which ``hreadyout`` is low.

======= ============== ====== ========== ==========================================================================
Offset  Name           Access Reset      Fields
======= ============== ====== ========== ==========================================================================
0x000   ID             RO     0x4D485631 block identifier
0x004   CTRL           RW     0x00000003 bit 0 CAND_EN (0 holds cand_ready low), bit 1 FILL_EN (0 holds fill_ready low)
0x008   STATUS         RO     0          bit 0 BUSY (a slot is not FREE, or a candidate or fill is in flight),
                                         bit 1 FILL_PENDING, bits 14:8 slots not FREE
0x00C   ERR            W1C    0          bit 0 SLOT_BUSY, bit 1 SLOT_CLOSED, bit 2 FILL_ADDR
0x010   ERR_INFO       RO     0          bits 5:0 slot of the first candidate error, bit 31 valid
0x014   CAND_COUNT     RO     0          accepted candidates, dropped ones included
0x018   RESULT_COUNT   RO     0          accepted results
0x01C   HIT_COUNT      RO     0          accepted results with hit
0x020   FILL_COUNT     RO     0          accepted fill beats
======= ============== ====== ========== ==========================================================================

The counters are 32 bits and wrap, and each counts its event one cycle after the event at the port. A write of any
value to a counter clears it. A write to ERR clears the bits written as one. When an event and a clearing write
meet in one cycle, the event wins and the counter reads 1 (or the bit stays set). The slot field of ERR_INFO reads
zero while its valid bit is clear. Bits that the table does not list read zero and ignore writes. Other offsets
read zero and ignore writes, with an OKAY response.

Resets
------

Core reset
~~~~~~~~~~

``rst_n`` is synchronized on ``clk`` and held internally for 16 core cycles after its synchronizer releases. With
the core clock at more than 8.5 times the fabric clock's frequency and ``hclk`` running, ``rst_n`` must stay low for
at least two ``hclk`` cycles. Let E0 be the first rising edge of ``clk`` at which the synchronized reset is asserted
(the second or third edge after ``rst_n`` falls). From E0 on, ``cand_ready``, ``fill_ready`` and ``res_valid`` are
low, so no candidate, fill or result is transferred at E0 or later while the core is in reset. All candidates, fills
and results in flight are lost, the slot table is cleared to FREE, the registers return to their reset values, and
an accepted fill not yet written leaves its SRAM entry undefined. The SRAM contents are otherwise kept. The ports
open again in the first cycle after the internal reset ends, and a transfer in that cycle is taken normally.

While the core is in reset, every AHB-Lite access to the registers ends with a two-cycle ERROR response and is not
performed. Because the core's reset state reaches the fabric through a synchronizer, an access taken up to the third
``hclk`` edge after E0, or the fourth with the core clock below the fabric clock's frequency, may get wait states
before its ERROR, and a later one gets its ERROR after a single wait state. At the end of the core reset, an access
taken up to the third ``hclk`` edge after the ports reopen may still get ERROR, and a later one is performed. An
access in progress at E0 ends with ERROR, except that one the core performed up to the first ``clk`` edge after E0
may end with OKAY, by the fourth ``hclk`` edge after E0 with the core clock at least twice the fabric clock's
frequency, the fifth with it at least equal to the fabric clock's and the sixth below that. An access that ends with
ERROR may or may not have taken effect before the reset, which clears all registers in any case. After a core reset
the core side of the handshake takes a request only once it has seen the request low, and after an ERROR the fabric
side waits until the core is out of reset and the acknowledge is low, with wait states for any access meanwhile.

Fabric reset
~~~~~~~~~~~~

``hresetn`` is synchronized on ``hclk`` and must stay low for at least three ``hclk`` cycles. A fabric reset alone
leaves the core running: candidates, fills and results continue. The AHB-Lite transfer in progress is abandoned: its
data phase ends at the edge after the first ``hclk`` edge of the synchronized reset (the third or fourth edge after
``hresetn`` falls) with ``hreadyout`` high and OKAY, a read returns no defined data, and a write in progress either
takes effect with its full data or not at all. From that edge on, whatever state the slave started in, ``hreadyout``
is high and ``hresp`` is OKAY while the synchronized fabric reset is asserted, except that any access taken in that
time ends with a two-cycle ERROR response and is not performed. An access taken at the first or second ``hclk`` edge
after ``hresetn`` rises ends with ERROR, one taken at the third ends with ERROR or is performed, and later ones are
performed. After the reset the fabric side keeps its request low until it has seen the acknowledge low, so an old
acknowledge can never end a new access, and an access meanwhile gets wait states.
