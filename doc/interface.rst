Interface
=========

This page gives everything that is seen at the ports and through the table
ring of Anhydrite-SRE: the slice's header and result ports, the lookup that
turns a header window into a result, the table formats, the ring frames, the
counters, the test access port and memory BIST, and what each reset does.
Byte and bit numbering follows the wire: byte 0 of a header is the first byte
on the wire, and bit 0 of a field is its least significant bit.

The function has two revisions. Revision 1 is that of every release up to
1.4. Revision 2 is that of release 1.5, made as a metal revision on 1.4's
base layers, of release 1.5.1, a metal change on 1.5's slice, and of release
1.6, synthesized from the same RTL on new layouts. The revisions differ in two
places only: the punt of a SID entry that is disabled (see Punt reasons) and
the IDCODE (see Test access port), whose version field gives the revision.
Everything else on this page holds for both, and for every release from 1.5.1
on. Release 1.5 and earlier keep the slice's result word and ring frame for
one cycle at the slice's pins when the slice's logic enters reset (see
Results and Ring).

Slice ports
-----------

The slice (``sre_slice``) serves one 200 Gb/s pipe.

================== ===== ====== ==========================================
port               dir   width  use
================== ===== ====== ==========================================
clk                in    1      core clock, 1.19 GHz
rst_n              in    1      core reset, active low
hdr_valid          in    1      a header beat is offered
hdr_ready          out   1      the slice accepts the beat offered
hdr_first          in    1      the beat is the first of a packet
hdr_last           in    1      the beat is the last of a packet
hdr_data           in    256    32 header bytes, byte 0 in bits 255:248
hdr_tag            in    16     packet tag, taken from the first beat
res_valid          out   1      one result, for one cycle
res_data           out   64     the result word (see Results)
res_tag            out   16     the tag of the packet's first beat
ring_clk           in    1      ring clock
ring_rst_n         in    1      ring reset, active low
ring_in_valid      in    1      a ring frame from the previous node
ring_in_data       in    80     the frame
ring_out_valid     out   1      a ring frame to the next node
ring_out_data      out   80     the frame
bist_en            in    1      memory BIST mode
bist_cmd           in    14     broadcast BIST command (see Memory BIST)
bist_status_shift  in    1      shift the BIST status out by one bit
bist_status_out    out   1      BIST status bit, or the idle flag
scan_en            in    1      scan shift enable
test_mode          in    1      scan test mode
scan_in            in    2      scan chain inputs
scan_out           out   2      scan chain outputs
================== ===== ====== ==========================================

Every input and output except the ring and reset pins is timed on ``clk``.
The ring pins are timed on ``ring_clk``.

Top ports
---------

The top (``sre_top``) carries the slice ports of slice N as ``hdrN_*`` and
``resN_*`` (N = 0 to 7), and these:

================= ===== ====== ============================================
port              dir   width  use
================= ===== ====== ============================================
clk               in    1      core clock
rst_n             in    1      core reset, active low
ring_clk          in    1      ring clock
ring_rst_n        in    1      ring reset, active low
ring_req_valid    in    1      a host request is offered
ring_req_ready    out   1      the ring master accepts the request
ring_req_write    in    1      1 for a write, 0 for a read
ring_req_target   in    4      0 to 7 a slice, 8 the counters
ring_req_table    in    3      table within a slice (see Tables)
ring_req_addr     in    8      word address within the table
ring_req_data     in    64     write data
ring_rsp_valid    out   1      the response, for one ``ring_clk`` cycle
ring_rsp_error    out   1      the request was refused
ring_rsp_data     out   64     read data, zero for a write or an error
jtag_tck          in    1      test clock
jtag_tms          in    1      test mode select
jtag_tdi          in    1      test data in
jtag_tdo          out   1      test data out
jtag_trst_n       in    1      test reset, active low, asynchronous
scan_en           in    1      scan shift enable
test_mode         in    1      scan test mode
scan_in           in    16     scan chain inputs
scan_out          out   16     scan chain outputs
================= ===== ====== ============================================

The ``ring_req_*`` and ``ring_rsp_*`` pins are timed on ``ring_clk``, and the
``jtag_*`` pins on ``jtag_tck`` (TDO changes on the falling edge, as IEEE
1149.1 requires). ``ring_clk`` is 100 MHz at most and ``jtag_tck`` 25 MHz at
most.

Header port
-----------

A beat is transferred on a rising edge of ``clk`` with ``hdr_valid`` and
``hdr_ready`` both high. A packet's header window is 128 bytes in four beats:
beat 0 carries bytes 0 to 31 with ``hdr_first`` high, and beat 3 carries
bytes 96 to 127 with ``hdr_last`` high. The DPU may leave any number of idle
cycles between the beats of a packet. ``hdr_tag`` is read on the first beat
only.

``hdr_ready`` is high except in reset, while the slice leaves reset, and in
memory BIST (see Resets). It never falls for a packet's own sake, so a slice
accepts one beat every cycle and never stalls the DPU.

The slice recognises packets by these rules, in this order:

* A beat with ``hdr_first`` starts a new packet. If a packet was open, that
  packet ends here as a framing punt, with its own tag. A beat with both
  ``hdr_first`` and ``hdr_last`` that cuts an open packet in this way is
  dropped without a result of its own, so that one beat never ends two
  packets.
* A beat with ``hdr_last`` that is the first, second or third beat of the
  open packet ends it early as a framing punt.
* The fourth beat of the open packet ends it. With ``hdr_last`` it is a whole
  packet and is looked up. Without ``hdr_last`` the packet is a framing punt
  and the slice discards the following beats up to and including the next one
  with ``hdr_last``, unless a beat with ``hdr_first`` comes first.
* A beat that belongs to no packet is dropped without a result. After every
  core reset and after memory BIST, beats are dropped until one with
  ``hdr_first``.
* A packet that is still open when the slice enters memory BIST ends as a
  framing punt. Its ending edge is the edge at which ``hdr_ready`` fell, or
  the next edge if a beat was taken at that edge. This includes a packet
  whose first beat was taken at the edge at which ``hdr_ready`` fell.

The beat that ends a packet is its *ending beat*. Every packet gives exactly
one result, and results leave in the order of the ending beats. A framing
punt reads no table. Only a whole packet reads tables, and whole packets are
at least four cycles apart.

Latency is counted from the edge that accepts the ending beat at the top pin
(edge 0) to the edge at which the result is first sampled at the top pin. It
is the same for every packet and at most 18 cycles. The design gives 15, with
the slice's ``res_valid`` rising after edge 12.

Results
-------

``res_valid`` is high for one cycle with ``res_data`` and ``res_tag``. At
most one result leaves a slice each cycle. While ``res_valid`` is low,
``res_data`` and ``res_tag`` are zero, at the slice and at the top.

======= ====== =============================================================
bits    field  meaning
======= ====== =============================================================
63:60   punt   punt reason, 0 for a forwarded packet (see Punt reasons)
59:58   behav  0 End.DT4, 1 End.DT6, 2 End.DX2, 3 punted
57:50   strip  bytes to strip: the outer IPv6 header and the SRH
49:42   vrf    VRF index for End.DT4 and End.DT6, port for End.DX2
41:26   nhop   next-hop index, 0 for End.DX2
25:22   loc    index of the matching locator
21:6    func   the 16-bit function taken from the outer destination
5:4     segs   0 without an SRH, else the SRH's last entry plus one
3:2     level  0 for End.DX2 and when the next hop is the VRF's default,
               else the trie level
1:0     way    1 when SID way 0 matched, 2 when way 1 matched
======= ====== =============================================================

For a punt, bits 59:58 are 3 and bits 57:0 are zero.

Parsing
-------

The window starts at the outer IPv6 header. Offsets below are bytes within
the window.

* The outer header's version (byte 0, bits 7:4) must be 6, its next header
  is byte 6, and its destination (the SID) is bytes 24 to 39.
* With next header 43 the SRH starts at byte 40: its next header at 40, Hdr
  Ext Len at 41, routing type at 42, segments left at 43, last entry at 44.
  The routing type must be 4, the last entry 0 or 1, segments left 0, and
  Hdr Ext Len at least twice the last entry plus two. The inner header
  starts at byte 40 + 8 x (Hdr Ext Len + 1), and its type is the SRH's next
  header.
* Without an SRH the inner header starts at byte 40 and its type is the
  outer next header.
* The inner type is 4 (IPv4), 41 (IPv6) or 143 (Ethernet). The inner IPv4
  destination is bytes 16 to 19 of the inner header and the inner IPv6
  destination bytes 24 to 39. The destination, or the 14-byte Ethernet
  header, must lie inside the window, and an inner IP header's version must
  match its type.
* The strip length is the inner header's offset.

Punt reasons
------------

A packet punts with the first reason in this list that applies. Reason 13
exists only at revision 2, where it takes the place of sidmiss in the list.

==== ========= ===========================================================
code name      case
==== ========= ===========================================================
1    framing   the packet ended early, ended without ``hdr_last``, or was
               cut by a new first beat
2    outer     the outer version is not 6
3    nexthdr   the outer or the SRH's next header is not one that is taken
4    srh       routing type, last entry or Hdr Ext Len out of range
5    segleft   segments left is not 0
6    window    the inner destination or Ethernet header ends beyond byte 127
7    inner     the inner IP version does not match its type
8    locator   no valid locator matches the outer destination
9    sidmiss   neither SID way holds the locator and function in a valid
               entry, or at revision 1 the entries found have behavior 3
13   sidoff    at revision 2, the locator and function are found only in
               valid entries of behavior 3
10   behavior  End.DT4 without inner IPv4, End.DT6 without inner IPv6, or
               End.DX2 without inner Ethernet
11   vrf       the VRF entry is not valid
12   depth     the trie needs a fourth level
==== ========= ===========================================================

Next header 43 is taken only as the outer next header. The SRH's next header
is checked before its other fields, and a Hdr Ext Len large enough to put the
inner header beyond the window gives the window punt.

Lookup
------

Locator match
~~~~~~~~~~~~~

The slice holds ``LOCATORS`` entries (16) in flip-flops. An entry matches when
it is valid and the top *length* bits of the outer destination equal the top
*length* bits of its prefix. A length above 64 matches as 64, and a length of
0 matches every destination. The longest matching length wins, and the lowest
index among equal lengths. The function is the 16 bits of the outer
destination that start *offset* bits below its most significant bit, with
zeros beyond bit 0. For example, an entry of prefix 2001:0db8:0000:0001::,
length 64 and offset 64 matches 2001:db8:0:1:0042::, whose function is 0x0042.

SID table
~~~~~~~~~

The key is the 4-bit locator index ``loc`` and the 16-bit function ``f``. It
is hashed into each way's 8-bit address:

* way 0: ``f[15:8] ^ f[7:0] ^ {4'b0, loc}``
* way 1: ``f[7:0] ^ {f[11:8], f[15:12]} ^ {loc, 4'b0}``

Both ways are read. A way hits when its entry is valid, holds the same
locator index and function, and has a behavior other than 3. Way 0 wins when
both hit. An entry of behavior 3 is a disabled entry, and it never hits, so
the other way can still answer. For example, with way 0 holding the key
disabled and way 1 holding it as End.DT6, the packet takes way 1's entry.
When no way hits but one of them holds the key disabled, the packet punts
sidmiss at revision 1 and sidoff at revision 2. A key that neither way
holds punts sidmiss at both revisions.

VRF and trie
~~~~~~~~~~~~

The trie key is 129 bits: an address-family bit (1 for IPv6, 0 for IPv4),
then the inner destination. An IPv4 destination fills the key's next 32 bits
and zeros follow it. Key bit position 0 is the family bit, and bits beyond
position 128 read as zero. ``key[p +: s]`` below means the s bits starting at
position p, read as an unsigned number with position p as its most
significant bit.

The VRF entry of the SID entry's VRF index gives the root. If it is not valid
the packet punts. Otherwise:

#. ``best`` is the VRF's default next hop at level 0, ``p`` is the root's
   stride, and the level-1 address is ``(base + key[0 +: stride]) mod 256``.
#. At each level L from 1 to 3 the node at the address is read. If it is not
   valid, the walk ends. If ``key[p +: skip]`` is not equal to the top
   ``skip`` bits of the node's skip field, the walk ends. Otherwise ``p``
   grows by ``skip``, and a node with a next hop makes it ``best`` at level
   L. A node without children ends the walk.
#. A node with children at level 3 punts the packet (depth). Elsewhere the
   next level's address is ``(base + key[p +: stride]) mod 256`` and ``p``
   grows by ``stride``.

The result carries ``best`` and its level. End.DX2 reads neither the VRF
table nor the trie, so it never punts for the VRF or for depth, and its
packet keeps its place in the pipeline.

Tables
------

Each slice has these tables, addressed over the ring by a table number and a
word address. An address outside a table gives an error response.

===== ============= ======= ==================================================
table contents      words   word
===== ============= ======= ==================================================
0     locators      2 each  address ``2 x entry`` the prefix, ``2 x entry + 1``
                            the control word
1     SID way 0     256     SID entry
2     SID way 1     256     SID entry
3     VRF           64      VRF entry, in bits 27:0; bits 63:28 read as zero
4     trie level 1  256     node
5     trie level 2  256     node
6     trie level 3  256     node
7     none                  always an error
===== ============= ======= ==================================================

Locator control word: bit 63 valid, bits 14:8 length, bits 6:0 function
offset. The other bits are zero on a read. Length and offset read back as
written, and the match treats lengths above 64 as 64 and offsets above 112
as 112.

SID entry:

======= ===========================================================
bits    field
======= ===========================================================
63      valid
62:59   locator index
58:43   function
42:41   behavior: 0 End.DT4, 1 End.DT6, 2 End.DX2, 3 none
40:33   VRF index (bits 38:33 select the VRF entry) or End.DX2 port
32:0    not used by the lookup
======= ===========================================================

VRF entry (the trie's root):

======= ===========================================================
bits    field
======= ===========================================================
27      valid
26:24   root stride minus one (1 to 8 bits)
23:16   base address in level 1
15:0    default next hop
======= ===========================================================

Trie node:

======= ===========================================================
bits    field
======= ===========================================================
63      valid
62      has children in the next level
61:58   stride, 0 to 8 (values above 8 act as 8)
57:50   base address in the next level
49:45   skip length, 0 to 16 (values above 16 act as 16)
44:29   skip bits, compared from bit 44 down
28      holds a next hop
27:12   next hop
11:0    not used by the lookup
======= ===========================================================

Memory contents are unknown after power-up and after memory BIST, and reset
leaves them as they are. Reset and memory BIST clear every locator's valid
bit, so packets punt (locator) until the host loads the tables again. The
locators' other fields are unknown after power-up and kept by reset and
memory BIST.

Ring
----

The host reaches the tables and counters through the ring master, which keeps
one request outstanding. ``ring_req_ready`` is high when the master is idle.
A request is taken with ``ring_req_valid`` and ``ring_req_ready`` both high
on a ``ring_clk`` edge, and ``ring_req_ready`` stays low until its response
has been given with ``ring_rsp_valid``. A request to target 9 to 15 is
answered with an error in the ``ring_clk`` cycle after it is taken. While
``ring_rsp_valid`` is low, ``ring_rsp_error`` and ``ring_rsp_data`` are zero,
and so is ``ring_out_data`` of a node while ``ring_out_valid`` is low.

Frames run on ``ring_clk`` from the master through slices 0, 1, 2, 3, 7, 6,
5 and 4 and back to the master, one node a cycle. A frame is 80 bits:

======= ============================================================
bits    field
======= ============================================================
79      1 for a response
78      a request's write flag, or a response's error flag
77:75   hop count
74:72   table
71:64   word address
63:0    data: write data in a write request, read data in the response
        to a read that is not refused, and zero in any other frame
======= ============================================================

The master sends a request with the target's position on the ring as its
hop count (slice 0 at position 0, slice 4 at position 7). A node takes a
request whose hop count is 0 and forwards any other with the count less one.
It forwards responses unchanged. The node that took a request sends its
response, with hop count 0 and the same table and address, once the access
is done. Only one
frame is ever on the ring.

A slice answers with an error when its core domain is in reset, in memory
BIST, or when the table or address is out of range. A refused write changes
nothing.

Table access and the pipeline
-----------------------------

A ring access to an SRAM takes a cycle in which the pipeline does not use
that SRAM. Whole packets are at least four cycles apart, so an access waits
a few cycles at most. A packet that reads a word in the same cycle as a ring
write to that word sees the old word, and the write lands in a later cycle.
A packet reads each table at a fixed offset from its ending beat, all within
about ten cycles, and two ring writes to one slice are more than 100 core
cycles apart, so a packet sees either the old or the new state of a
make-before-break update. A locator write takes effect in the cycle after it
lands, and a packet whose locator match was made before sees the old entry.

Counters
--------

The top counts results by slice and behavior: counter ``4 x slice + behav``
(0 to 31) counts the results of that slice whose behavior field is ``behav``,
when they leave the top's output register. Each counter is 48 bits, cleared
by core reset, and wraps. A read of target 8 at address 0 to 31 returns the
counter in bits 47:0, taken in one core cycle between the request and the
response. A count that is under way in that cycle may or may not be included.
Writes and addresses from 32 up give an error. A counter read while the
core domain is in reset gets an error.

Test access port
----------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. It is reset
asynchronously by ``jtag_trst_n`` and also by five TCK cycles with TMS high.
Capture-IR loads 0001.

=============== ======= ======================================================
instruction     code    data register
=============== ======= ======================================================
IDCODE          0001    32 bits, given below (the instruction after reset)
MBIST_RUN       1000    1 bit: Update-DR sets the run request to the bit
                        shifted in; Capture-DR loads the current request
MBIST_STATUS    1001    434 bits, loaded at Capture-DR (see below)
BYPASS          1111    1 bit, and every code not listed
=============== ======= ======================================================

The IDCODE's version field (bits 31:28) is the metal revision, and its other
fields are the same at both revisions:

======== ============== ============
revision releases       IDCODE
======== ============== ============
1        up to 1.4      0x15E0E001
2        1.5 to 1.6     0x25E0E001
======== ============== ============

Releases 1.5, 1.5.1 and 1.6 share the IDCODE, and behave alike at every
port of the top. At the slice's pins 1.5 differs from the other two at reset
entry only, as stated above. No register tells the three apart, and the
integration notes identify them by the checksums of their GDS.

The design has no boundary register, so EXTEST and SAMPLE are not provided.
``jtag_tdo`` is 0 outside Shift-IR and Shift-DR, since the block has no
three-state output.
Every TCK flop that drives another clock domain, the run request among them,
is cleared by ``jtag_trst_n`` with TCK stopped.

Memory BIST
-----------

Setting the run request starts at-speed March C- on all 48 macros together:
``⇕(w0) ⇑(r0,w1) ⇑(r1,w0) ⇓(r0,w1) ⇓(r1,w0) ⇕(r0)``, over addresses 0 to
255, where a 64-word macro takes part only at addresses 0 to 63. It runs once
for each of seven data backgrounds. Bit i of background b is 0 for b = 0 and
bit b - 1 of i otherwise, so b = 1 is 0101... and b = 6 is 32 zeros and 32
ones. "0" is the background and "1" its inverse, and the 28-bit macro uses
bits 27:0. The March takes 7 x 256 x 10 = 17,920 cycles, and the whole run
under 18,500.

A slice lowers ``hdr_ready`` at the edge after the one that first samples
``bist_en`` high, and raises it at the edge after the one that first samples
it low. At the top, ``hdr_ready`` falls within seven ``clk`` cycles of the
falling TCK edge in the Update-DR that sets the run request, and rises
within seven of the one that clears it.

On entry each slice ends an open packet as a framing punt (see Header
port), lets its pipeline drain, finishes a ring access that it had
accepted, clears its locator valid bits and raises ``bist_status_out`` to
say that it is idle, at most three cycles after the last of these: the edge
that first samples ``bist_en`` high, its last result leaving, and an
accepted ring access ending. The March starts when all eight
slices are idle. A ring request that reaches a slice in memory BIST gets an
error. When the March is done, the controller reads every slice's status and
sets done. Clearing the run request ends memory BIST: the slices raise
``hdr_ready`` again and drop beats until one with ``hdr_first``. A new run
request after that starts another run.

Done, pass, the fail flags and the first failing addresses are cleared when a
run starts and by core reset, and are kept otherwise, also after the run
request is cleared. Done is 0 while a run is under way.

MBIST_STATUS, in shift order: done, pass (no macro failed), then for each
macro m = 0 to 47 its fail flag and the first failing address, bit 0 first.
Macro m is macro ``m mod 6`` of slice ``m / 6``, in the order SID way 0, SID
way 1, VRF, trie level 1, level 2, level 3. The first failing address is that
of the first read, in time, that returned a wrong word, and 0 for a macro
that did not fail.

``bist_cmd`` is registered at each slice's edge: bit 13 access, bit 12
write, bit 11 inverse, bits 10:8 background, bits 7:0 address. Each macro's
collar compares the data of every read with the expected word. With
``bist_status_shift`` high the slice shifts its 54 status bits out on
``bist_status_out``, macro 0 first, each as its fail flag then address bit 0
to 7. ``bist_status_shift`` is registered like ``bist_cmd``, and status bit 0
appears on ``bist_status_out`` after the edge that follows the first one that
samples it high, and one bit after each later edge. A slice's status is
cleared by core reset and whenever the slice is not idle in memory BIST, so
it starts clear and must be shifted out before ``bist_en`` falls.

Resets
------

Each reset is asserted asynchronously at its pin and released synchronously
inside. Every clock must run while ``rst_n`` or ``ring_rst_n`` is low.

============ =========== ==========================================================
reset        least low   what it clears
============ =========== ==========================================================
rst_n        50 ns       the core domain of the top and every slice: pipeline,
                         locator valid bits, counters, MBIST controller, the core
                         sides of the crossings. Packets in flight are lost
ring_rst_n    50 ns      the ring master and every ring node, with the ring sides
                         of the crossings. An outstanding request gets no
                         response once the ring logic is in reset, and a write
                         in it may or may not land
jtag_trst_n    10 ns     the TAP and every TCK flop that drives another domain,
                         with TCK running or stopped. It clears the run request,
                         which ends memory BIST
============ =========== ==========================================================

With a slower ``ring_clk``, ``rst_n`` and ``ring_rst_n`` are also held low for
at least five ``ring_clk`` cycles.

In the core domain ``hdr_ready`` falls within three cycles of ``rst_n``
falling at the pin, and the logic enters reset one cycle after that. On release the logic
leaves reset first and ``hdr_ready`` rises one cycle after it, at the fourth
or fifth ``clk`` edge after ``rst_n`` rises at the pin, so that the first beat
is taken at the fifth or sixth and none while the logic behind it is in reset. Beats accepted before
``hdr_ready`` falls are dropped with their packet. ``ring_req_ready`` behaves
in the same way in the ring domain, counted in ``ring_clk`` cycles, and a
response can still be given until the ring logic enters reset. A packet whose ending beat was accepted
within 18 cycles before the logic entered reset may or may not give its
result, and any result given is correct and in order.

A core reset alone leaves the ring running. A request that was waiting in
that slice is answered with an error, or with its normal response if the
access was done. A write answered with an error in this way may have landed.
A core reset during memory BIST stops it, and the run request, if still set,
starts it again from the beginning. ``hdr_ready`` can then be high for a few
cycles before the slice sees memory BIST again, and beats taken in them are
handled as at any entry. A ring reset alone and a TAP reset alone leave the
pipeline and its packets as they are. A TAP reset clears the run request and
so ends memory BIST.

Test-Logic-Reset, reached by ``jtag_trst_n`` or by five TCK cycles with TMS
high, clears the run request. ``jtag_trst_n`` must be low at power-up, since
the run request is otherwise unknown until TCK runs.

Scan
----

``test_mode`` high selects the core clock for the ring domain, at the top,
and bypasses the reset synchronizers so that the scan patterns drive the
resets. ``scan_en`` high shifts the chains and opens every clock gate. Both
are low in normal use.
