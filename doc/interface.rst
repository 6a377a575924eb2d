Interface
=========

The block ``irb_host`` resolves routed IPv4 and IPv6 headers to rewrite
descriptors. It has four header inputs and four descriptor outputs, one pair
for each lookup lane, and an AXI4-Lite slave that writes configuration and
tables and reads status. This chapter gives everything that is seen at the
ports and registers, in enough detail to verify the block from it. Bit 0 is
the least significant bit of every field. A cycle is a period of
``core_clk`` unless it is called an AXI cycle. A transfer or a sample "at edge
N" is taken at that rising edge. An output that changes "at edge N" or "from
edge N" holds its new value just after edge N, so edge N itself still samples
the old value.

Block ports
-----------

.. list-table::
   :header-rows: 1
   :widths: 28 8 10 54

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``
     - in
     - 1
     - Core clock, 943 ps.
   * - ``axi_clk``
     - in
     - 1
     - AXI4-Lite clock, 1886 ps, divided from ``core_clk`` outside the block.
       Its rising edges coincide with every second rising edge of ``core_clk``.
   * - ``core_rst_n``
     - in
     - 1
     - Core domain reset, active low, asynchronous to both clocks.
   * - ``axi_rst_n``
     - in
     - 1
     - AXI domain reset, active low, asynchronous to both clocks.
   * - ``hdrK_valid``, ``hdrK_ready``
     - in, out
     - 1, 1
     - Header handshake of lane K (K = 0 to 3).
   * - ``hdrK_data``
     - in
     - 200
     - Header of lane K.
   * - ``descK_valid``, ``descK_ready``
     - out, in
     - 1, 1
     - Descriptor handshake of lane K.
   * - ``descK_data``
     - out
     - 180
     - Descriptor of lane K.
   * - ``s_axi_aw*``, ``s_axi_w*``, ``s_axi_b*``, ``s_axi_ar*``, ``s_axi_r*``
     - in, out
     - see text
     - AXI4-Lite slave on ``axi_clk``: ``awaddr`` and ``araddr`` 12 bits,
       ``wdata`` and ``rdata`` 32 bits, ``wstrb`` 4 bits, ``bresp`` and
       ``rresp`` 2 bits. There are no ``awprot`` and ``arprot`` ports.
   * - ``scan_en``, ``test_mode``
     - in
     - 1, 1
     - Scan shift enable and test mode. Both are 0 in functional operation.
   * - ``scan_in``, ``scan_out``
     - in, out
     - 50, 50
     - Scan chains. Lane K uses bits 10K to 10K+9, the top bits 40 to 49
       (bit 49 is the chain on ``axi_clk``).

Both handshakes follow the usual valid and ready rules. A transfer takes place
at a rising edge of ``core_clk`` at which valid and ready are both 1. Once
``descK_valid`` is 1 it stays 1, with ``descK_data`` unchanged, until the
transfer or a core reset. ``hdrK_ready`` does not depend combinationally on ``hdrK_valid``,
and ``descK_valid`` does not depend combinationally on ``descK_ready``.

Header
------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Name
     - Meaning
   * - 199
     - ``ipv6``
     - 1 for IPv6, 0 for IPv4.
   * - 198:191
     - ``subnet``
     - Index of the stretched subnet, chosen by the FIB stage.
   * - 190:63
     - ``dst``
     - Destination address. An IPv4 address stands in bits 94:63, and bits
       190:95 are then ignored.
   * - 62:55
     - ``ttl``
     - IPv4 TTL or IPv6 hop limit.
   * - 54:39
     - ``csum``
     - IPv4 header checksum. Ignored for IPv6.
   * - 38:0
     -
     - Fields of the FIB stage for later stages. They are ignored here.

Descriptor
----------

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Name
     - Meaning
   * - 179:177
     - ``action``
     - See the action table below.
   * - 176
     - ``ipv6``
     - Copied from the header.
   * - 175:128
     - ``dmac``
     - Host MAC address from the adjacency entry, or 0 if no entry hit.
   * - 127:80
     - ``smac``
     - Gateway MAC address of the subnet, or 0 if the subnet entry is invalid.
   * - 79:72
     - ``ttl``
     - TTL or hop limit, decremented by one for forwarding actions.
   * - 71:56
     - ``csum``
     - IPv4 checksum, updated for forwarding actions on IPv4.
   * - 55:32
     - ``l2vni``
     - L2VNI of the subnet, or 0 if the subnet entry is invalid.
   * - 31:0
     - ``egress``
     - VTEP address, local port or flood domain, by action.

Actions
-------

The action is chosen in the order of this table. The first row whose
condition holds applies.

.. list-table::
   :header-rows: 1
   :widths: 8 18 40 34

   * - Code
     - Action
     - Condition
     - ``egress``
   * - 6
     - ``DROP``
     - The subnet entry is invalid.
     - 0
   * - 5
     - ``TRAP_TTL``
     - ``ttl`` is 0 or 1.
     - 0
   * - 4
     - ``TRAP_GLEAN``
     - No adjacency entry hits and ``CONFIG.GLEAN_TRAP`` is 1.
     - 0
   * - 6
     - ``DROP``
     - No adjacency entry hits and ``CONFIG.GLEAN_TRAP`` is 0.
     - 0
   * - 0
     - ``FORWARD_LOCAL``
     - The MAC-VRF entry hits and is local.
     - ``{4'b0, bd, 8'b0, port}``
   * - 1
     - ``FORWARD_REMOTE``
     - The MAC-VRF entry hits and is remote.
     - VTEP address
   * - 3
     - ``TRAP_MISS``
     - No MAC-VRF entry hits and the ``no_flood`` bit of the adjacency entry
       used is 1. Revision A1 only. In revision A0 this row never applies.
     - 0
   * - 2
     - ``FLOOD``
     - No MAC-VRF entry hits.
     - ``{4'b0, bd, 16'b0}``

Code 7 is never produced. Only a header with a valid subnet entry, a ``ttl``
of 2 or more and an adjacency hit sends a MAC-VRF request. The bridge domain
``bd`` comes from the subnet entry and ``port`` from bits 7:0 of the MAC-VRF
entry's ``egress`` field.

For ``FORWARD_LOCAL``, ``FORWARD_REMOTE`` and ``FLOOD`` the descriptor's
``ttl`` is the header's ``ttl`` minus one. For IPv4 its ``csum`` is
``~(~csum + 16'hFEFF)``, where the addition is in ones' complement (a carry
out of bit 15 is added back into bit 0). This is the incremental update of
RFC 1624, section 3, for a decrement of the TTL byte. For IPv6 ``csum`` is
copied. For every other action ``ttl`` and ``csum`` are copied unchanged.

A ``TRAP_MISS`` descriptor carries the host MAC in ``dmac``, the gateway MAC
in ``smac`` and the subnet's L2VNI in ``l2vni``, as the ``FLOOD`` descriptor of
the same header does. Its ``egress`` is 0 and its ``ttl`` and ``csum`` are the
header's. No status bit records a ``TRAP_MISS``.

Lane tables
-----------

Every lane holds its own copy of the subnet table and the adjacency table.
Writes are broadcast, so the four copies are always equal.

The subnet table has 256 entries of 128 bits, indexed by the header's
``subnet``.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Name
     - Meaning
   * - 127
     - ``valid``
     - The subnet is configured.
   * - 126:103
     - ``l2vni``
     - L2VNI of the subnet.
   * - 102:91
     - ``bd``
     - Bridge domain of the subnet.
   * - 90:43
     - ``gw_mac``
     - Gateway MAC address, written to ``smac``.
   * - 42:0
     -
     - Stored and ignored.

The adjacency table has ``ADJ_WAYS`` ways (4 in this design) of 256 words of
128 bits. An IPv4 host takes one word in any way. An IPv6 host takes the
words at one index in ways 2k and 2k+1, a pair. With an odd ``ADJ_WAYS`` the
last way has no partner and holds IPv4 hosts only.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Name
     - Meaning
   * - 127
     - ``valid``
     - The word holds an entry.
   * - 126
     - ``ipv6``
     - The word is half of an IPv6 pair.
   * - 125
     - ``no_flood``
     - A MAC-VRF miss of this host is trapped in revision A1. Read from the
       even word of a pair.
   * - 124:117
     - ``subnet``
     - Subnet of the host.
   * - 116:69
     - ``mac``
     - Host MAC address. Read from the even word of a pair.
   * - 68:64
     -
     - Stored and ignored.
   * - 63:0
     - ``addr``
     - IPv4: ``{32'b0, address}``. Even word of a pair: address bits 127:64.
       Odd word: address bits 63:0.

An IPv4 header hits way w when that way's word at index ``H(w)`` has
``valid`` 1, ``ipv6`` 0, its ``subnet`` equal to the header's and ``addr``
equal to ``{32'b0, dst[31:0]}``. An IPv6 header hits pair k when both words at
index ``H(2k)`` in ways 2k and 2k+1 have ``valid`` 1, ``ipv6`` 1 and the
header's ``subnet``, and the even word's ``addr`` equals ``dst[127:64]`` and
the odd word's equals ``dst[63:0]``. Where several ways or pairs hit, the
lowest numbered one is used.

Adjacency hash
--------------

The key is the header's ``subnet`` followed by its address, as bytes:
``b[0] = subnet``, ``b[1 + i] = dst[8i+7:8i]`` for i = 0 to 3 (IPv4) or 0 to
15 (IPv6). The index of way w is

``H(w) = XOR over all j of rotl8(b[j], (w * j) mod 8)``

where ``rotl8(x, n)`` rotates a byte left by n places. Way 0 is the plain XOR
of the key bytes. An IPv6 pair k is read at ``H(2k)``.

Software places an entry in any way whose index is free, and may move
entries between their candidate ways to make room. The usable load at a
stated insert-failure rate is given in the specification.

MAC-VRF table
-------------

The MAC-VRF table is held once, in the top, as 8 banks of 256 buckets. A
bucket is 256 bits and holds two entries: entry 0 in bits 127:0 and entry 1 in
bits 255:128.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Bits
     - Name
     - Meaning
   * - 127
     - ``valid``
     - The entry holds a host.
   * - 126
     - ``remote``
     - 1 for a host behind a remote VTEP, 0 for a local port.
   * - 125:102
     - ``l2vni``
     - Key, first part.
   * - 101:54
     - ``mac``
     - Key, second part.
   * - 53:22
     - ``egress``
     - VTEP address if remote, else the local port in bits 29:22 (``egress``
       bits 7:0).
   * - 21:0
     -
     - Stored and ignored.

An entry hits when ``valid`` is 1 and its ``l2vni`` and ``mac`` equal the
subnet's L2VNI and the adjacency entry's MAC. If both entries of a bucket
hit, entry 0 is used.

The bucket is chosen by an 11-bit hash of the 72-bit key
``k = {l2vni, mac}``:

``h = k[10:0] ^ k[21:11] ^ k[32:22] ^ k[43:33] ^ k[54:44] ^ k[65:55] ^ {5'b0, k[71:66]}``

The bank is ``h[2:0]`` and the bucket index ``h[10:3]``.

Register map
------------

Addresses are byte addresses on the AXI4-Lite slave. Every register is 32
bits wide and must be written with ``wstrb`` equal to ``4'hF``.

.. list-table::
   :header-rows: 1
   :widths: 14 14 10 62

   * - Address
     - Name
     - Access
     - Contents
   * - 0x000
     - ``ID``
     - RO
     - ``32'h4952_4248``.
   * - 0x004
     - ``CONFIG``
     - RW
     - Bit 0 ``GLEAN_TRAP``, reset value 1. Other bits read 0 and ignore
       writes.
   * - 0x008
     - ``COMMIT``
     - WO
     - Writes the staging buffer into a table. Reads 0. See below.
   * - 0x020 to 0x03C
     - ``STAGE0`` to ``STAGE7``
     - RW
     - Staging buffer. ``STAGEi`` holds bits 32i+31 to 32i of the 256-bit
       buffer.
   * - 0x040 to 0x04C
     - ``STATUS0`` to ``STATUS3``
     - RO, W1C
     - Status of lane K at 0x040 + 4K. See below.

``COMMIT`` fields:

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Bits
     - Name
     - Meaning
   * - 1:0
     - ``TABLE``
     - 0 subnet, 1 adjacency word, 2 adjacency pair, 3 MAC-VRF bucket.
   * - 6:4
     - ``SELECT``
     - Adjacency way (0 to ``ADJ_WAYS`` - 1), adjacency pair (0 to
       ``ADJ_WAYS``/2 - 1) or MAC-VRF bank (0 to 7). Ignored for the subnet
       table.
   * - 15:8
     - ``INDEX``
     - Entry, word or bucket index.

The subnet and adjacency word commits write buffer bits 127:0. A pair commit
writes bits 127:0 to way 2k and bits 255:128 to way 2k+1 in the same cycle. A
MAC-VRF commit writes all 256 bits as one bucket, so both entries of the
bucket are replaced. Tables cannot be read back, so software keeps its own
copy of every bucket. The staging buffer is not changed by a commit.

``STATUSK`` bits:

.. list-table::
   :header-rows: 1
   :widths: 14 24 62

   * - Bit
     - Name
     - Set when lane K
   * - 0
     - ``TTL_SEEN``
     - produces a ``TRAP_TTL`` descriptor.
   * - 1
     - ``GLEAN_SEEN``
     - looks up a header with a valid subnet and ``ttl`` of 2 or more that
       hits no adjacency entry.
   * - 2
     - ``SUBNET_SEEN``
     - produces a ``DROP`` descriptor because the subnet entry is invalid.
   * - 3
     - ``MULTI_HIT``
     - looks up a header on which two or more adjacency ways or pairs hit,
       whatever the header's action. Revision A1 only. In revision A0 the
       bit is reserved, reads 0 and ignores writes.

Bits 31:4 read 0. A status bit stays set until software writes 1 to it. A
write of 1 to a bit of ``STATUSK`` clears that bit of lane K only, and a
write of 0 leaves the bit as it is. Where a clearing write and a new setting
event meet in the same cycle, the bit stays set. A status bit is set at most
10 cycles after the descriptor that set it has been sent.

The hits that count for ``MULTI_HIT`` are those of section *Lane tables*. An
IPv4 header counts every way that it hits, and an IPv6 header every pair, so
a pair counts once. A header never hits an IPv4 word and a pair together.
With ``ADJ_WAYS`` below 4 there is only one pair, so an IPv6 header never sets
the bit. The bit is set at the edge at which the header leaves the adjacency
lookup. That is edge 4 for a header accepted at edge 0 when the lane neither
stalls nor writes a table, and it always comes before the header's descriptor
is offered.

.. list-table::
   :header-rows: 1
   :widths: 38 62

   * - Requests that meet on ``MULTI_HIT`` (revision A1)
     - Outcome
   * - A header with two or more hits leaves the lookup
     - The bit is 1 from that edge.
   * - A write of 1 to bit 3
     - The bit is 0 from the edge at which the clear takes effect, which comes
       after the ``AW`` and ``W`` transfers and before ``BVALID`` rises.
   * - Both of the above at one edge
     - The bit stays 1, as bits 0 to 2 do.
   * - A write of 0 to bit 3
     - The bit keeps its value.
   * - A header with two hits held in the lookup by a stall
     - The header sets the bit once, at the edge at which it moves on. A clear
       that takes effect while it is held is followed by that setting.
   * - A clearing write and headers of the same lane
     - A header accepted after the ``B`` handshake sets the bit after the
       clear. A header whose descriptor was sent before both ``AW`` and ``W``
       were accepted set it before the clear, which removes it. A header in
       between leaves the bit either 0 or 1.
   * - A core reset alone
     - The bit is 0 from edge E + 4 (section *Resets*). Only a header accepted
       after the reset can set it again.
   * - An AXI reset alone
     - The reset does not change the bit. Headers go on setting it, and a
       clear that reached the core domain before the reset takes effect
       (section *Resets*).

Responses
---------

The following accesses are answered with ``SLVERR`` (``2'b10``) and change
nothing:

- a write with ``wstrb`` other than ``4'hF``,
- a write to ``ID``,
- an access to an address that is not in the map, or is not a multiple of 4,
- a ``COMMIT`` whose ``SELECT`` is out of range for its table.

A read answered with ``SLVERR`` returns 0, and a read of ``COMMIT`` returns 0
with ``OKAY``. Every other access is answered with ``OKAY``.

The slave handles one transaction at a time. It takes ``AW`` and ``W``
separately, in either order, and holds the first until the second is there.
The slave chooses at an AXI edge at which it is idle: a write whose ``AW`` or
``W`` is valid there, or already taken, goes first, and a read valid there
alone is taken at the next AXI edge even if a write arrives meanwhile.
``BVALID`` for a write to ``CONFIG``, ``COMMIT`` or a ``STATUS``
register is raised only after the write has taken effect in the core domain
at every lane, so a header accepted after the ``B`` handshake sees it.

Orderings
---------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Requests that meet
     - Outcome
   * - A lookup and a table write to the same entry
     - A header accepted after the ``B`` handshake of the commit sees the
       new entry at every lane. A header whose descriptor was sent before the
       commit's ``AW`` and ``W`` were accepted saw the old one. A header in
       between sees either the whole old or the whole new entry, word, pair
       or bucket, never a mixture and never anything else.
   * - A lookup held by backpressure and a table write
     - The same as above. A table write never changes the result of a
       lookup except by the rule above, however long the header is held.
   * - Two lanes on one MAC-VRF bank
     - Both are served correctly. The order between lanes is free. Each
       lane's descriptors leave in the order of its headers.
   * - A MAC-VRF commit and lookups on its bank
     - The commit has priority and takes one cycle of its bank.
   * - AXI write and AXI read in the same cycle
     - The write is served first, so the read returns the value after it.
   * - A clearing write and a status event on one bit
     - The bit stays set.
   * - A ``STATUSK`` read and a status bit that changes
     - The four bits are sampled together at the AXI edge after the ``AR``
       transfer, at which ``RVALID`` rises. A bit that changes at that edge is
       read with its old value.
   * - A table write and a header that hits two ways or pairs
     - ``MULTI_HIT`` follows the same adjacency read that gives the header
       its ``dmac``, so a table write changes the bit only as it changes that
       read.
   * - Headers of one lane
     - Exactly one descriptor for each header, in the order of the headers.

Throughput and latency
----------------------

Each lane accepts one header per cycle. With no MAC-VRF bank conflict, the
descriptor of a header accepted at edge 0 is offered with ``descK_valid``
from edge 10 and can be taken at edge 11, so the latency is 11 cycles. A lane
table write can hold one header for one cycle, which makes 12. Latency is
never more than 14 cycles without bank conflicts. A header is without bank
conflicts when neither its own MAC-VRF request nor that of an earlier header
of its lane still in flight loses an arbitration, to another lane or to a
MAC-VRF commit, and ``descK_ready`` stays 1. A header that sends no
MAC-VRF request takes the same 11 cycles. With all four lanes busy on
uniformly hashed destinations and ``descK_ready`` held at 1, the block
accepts at least 3.2 headers per cycle. ``descK_ready`` low never loses or
repeats a descriptor.

Resets
------

Each domain has its own reset, sampled by a two-flop synchronizer on its
own clock. The minimum pulse is 4 cycles of that clock with the clock
running. A shorter pulse resets the whole domain or nothing. Only control
registers are reset. Table contents, the staging buffer and data registers
keep their values.

Core reset. Let E be the first edge of ``core_clk`` at which
``core_rst_n`` is sampled low.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Edge
     - Effect
   * - E + 3
     - ``hdrK_ready`` is 0 from this edge on. A header can still be
       accepted at edge E + 3.
   * - E + 4
     - All control registers of the core domain take their reset values.
       ``descK_valid`` is 0 from this edge, so a descriptor can still be
       taken at edge E + 4. Every header whose descriptor has not been taken
       by edge E + 4 is discarded without a descriptor. ``CONFIG`` returns to its reset value and every
       ``STATUSK`` to 0.

While the core control registers are in reset the AXI slave takes no address
or data: no ``AW``, ``W`` or ``AR`` transfer takes place at an AXI edge after
core edge E + 4 and before core edge R + 4 (R is defined below). A write to ``CONFIG``,
``COMMIT`` or a ``STATUS`` register whose ``BVALID`` has not risen by core
edge E + 4 takes effect after the core domain leaves reset, once more if the
core domain had already carried it out, and is answered then. One whose
``BVALID`` rose by E + 4 is not repeated. Let R be the first edge at which
``core_rst_n`` is sampled high again. Control registers leave reset at edge
R + 4, ``hdrK_ready`` is 1 from edge R + 3, and a header offered at edge
R + 4 is accepted and looked up as usual. A core reset discards traffic in
flight only. It does not change any table, so headers after the reset are
looked up in the same tables.

AXI reset. Let A be the first edge of ``axi_clk`` at which ``axi_rst_n``
is sampled low. ``bvalid`` and ``rvalid`` fall with the pin and are 0
whenever ``axi_rst_n`` is low, so they are 0 after edge A and after every
later edge of the reset, and no response rises during it. From AXI edge
A + 2 the slave is idle, with ``awready``, ``wready`` and ``arready`` at 0 and
no response waiting, and a transaction that was not complete is dropped
without a response. A table commit that has
reached the core domain is completed at every lane, so the four lanes never
hold different tables. A write to ``CONFIG`` or a ``STATUS`` register that has
reached the core domain likewise takes effect, although it is not answered,
so a clear cut off by an AXI reset has either cleared all of its bits or
none. Headers keep flowing in every lane throughout. Let B
be the first AXI edge at which ``axi_rst_n`` is sampled high again. The first
``AW``, ``W`` or ``AR`` transfer can take place at AXI edge B + 3. ``CONFIG`` and ``STATUSK`` are
core domain registers and keep their values through an AXI reset. The staging buffer has no reset and
is unknown after power-up until it is written.

Test mode
---------

``test_mode`` set to 1 makes both reset synchronizers transparent, so the
resets come straight from ``core_rst_n`` and ``axi_rst_n``. With
``scan_en`` at 1 every clock gate is open and every register shifts along its
chain. Functional behaviour is specified with both inputs at 0. With
``test_mode`` at 1 and ``scan_en`` at 0 the block still looks up headers as
usual, but a core reset skips the synchronizer and its pipeline stages. It
then acts at least two edges sooner than the edges above, and the lanes
enter and leave reset one edge before the top, so headers and table writes
must be idle from the reset's assertion until two edges after its release.

Lane ports
----------

The lane ``irb_lane`` is a hardened partition. Its ports are seen only by the
top and by layout, and are given here because both levels are built and
signed off separately. Every output is driven by a register. Every input
reaches a register through at most a shallow cone of logic. ``hdr_valid``,
``desc_ready``, ``mreq_credit`` and ``mrsp_valid`` act in the cycle they
arrive on the skid buffers, the stall register and the response pointer, and
``mrsp_*`` is sampled directly by the lane response register.

.. list-table::
   :header-rows: 1
   :widths: 26 8 8 58

   * - Port
     - Dir
     - Width
     - Function
   * - ``core_clk``, ``rst_n``
     - in
     - 1, 1
     - Clock, and the core reset from the top's reset pipeline.
   * - ``scan_en``, ``test_mode``, ``scan_in``, ``scan_out``
     - in, in, in, out
     - 1, 1, 10, 10
     - Scan.
   * - ``hdr_valid``, ``hdr_ready``, ``hdr_data``
     - in, out, in
     - 1, 1, 200
     - Headers, as at the block ports.
   * - ``desc_valid``, ``desc_ready``, ``desc_data``
     - out, in, out
     - 1, 1, 180
     - Descriptors, as at the block ports.
   * - ``mreq_valid``
     - out
     - 1
     - One MAC-VRF request in this cycle. Sent only when the lane holds a
       credit.
   * - ``mreq_bank``, ``mreq_index``
     - out
     - 3, 8
     - Bank and bucket index, ``h[2:0]`` and ``h[10:3]``.
   * - ``mreq_key``
     - out
     - 72
     - ``{l2vni, mac}``.
   * - ``mreq_flags``
     - out
     - 1
     - The adjacency entry's ``no_flood`` bit.
   * - ``mreq_credit``
     - in
     - 1
     - One credit returned in this cycle.
   * - ``mrsp_valid``
     - in
     - 1
     - One response in this cycle, for the lane's oldest unanswered request.
   * - ``mrsp_action``
     - in
     - 2
     - 0 local hit, 1 remote hit, 2 flood, 3 trap (A1 only). See the
       response table below.
   * - ``mrsp_egress``
     - in
     - 32
     - The entry's ``egress`` field on a hit, else 0.
   * - ``mrsp_flags``
     - in
     - 1
     - The request's ``mreq_flags``, returned.
   * - ``cfg_wr_valid``
     - in
     - 1
     - One table write in this cycle, broadcast to every lane.
   * - ``cfg_wr_table``, ``cfg_wr_way``, ``cfg_wr_index``
     - in
     - 2, 2, 8
     - 0 subnet, 1 adjacency word, 2 adjacency pair; way or pair; index.
   * - ``cfg_wr_data``
     - in
     - 256
     - The staging buffer.
   * - ``cfg_glean_trap``
     - in
     - 1
     - ``CONFIG.GLEAN_TRAP``.
   * - ``cfg_status_we``, ``cfg_status_wdata``
     - in
     - 1, 4
     - Write-one-to-clear strobe of this lane's status, and the data bits.
       The clear takes effect at the second edge after the strobe.
   * - ``cfg_status``
     - out
     - 4
     - This lane's status register, bits 3:0 of ``STATUSK``. Bit 3 is 0 in
       revision A0.

The lane holds six credits after reset. It spends one with each request and
regains one for each cycle in which ``mreq_credit`` is 1. The top returns a
credit when the request leaves its queue, so the lane's credits plus the
requests in the top's queue and in flight are always six. A response reaches
the lane exactly two cycles after its request wins its bank, and responses
of one lane come in the order of its requests.

The bank chooses the response action from the bucket and the request's
flag. The revisions differ only on a miss with the flag set.

.. list-table::
   :header-rows: 1
   :widths: 34 14 12 12 28

   * - Bucket
     - ``mreq_flags``
     - A0
     - A1
     - Lane action
   * - An entry hits with ``remote`` 0
     - 0 or 1
     - 0
     - 0
     - ``FORWARD_LOCAL``
   * - An entry hits with ``remote`` 1
     - 0 or 1
     - 1
     - 1
     - ``FORWARD_REMOTE``
   * - No entry hits
     - 0
     - 2
     - 2
     - ``FLOOD``
   * - No entry hits
     - 1
     - 2
     - 3
     - ``FLOOD`` in A0, ``TRAP_MISS`` in A1

``mrsp_egress`` is 0 for both miss actions, and ``mrsp_flags`` returns
``mreq_flags`` in both revisions. A trap response takes the same two cycles
as any other.

A table write on ``cfg_wr_*`` is captured by every lane at the same edge and
written to the SRAMs in the next cycle. It is complete two cycles after it
was presented, whatever the backpressure. The top presents at most one table
write every 4 cycles.
