Interface
=========

The engine top, ``dfe_top``, has one descriptor link and one result link per
lane and a 32-bit register port. Each lane takes one descriptor per cycle and
returns one result for it exactly 8 cycles later, in order. Software fills the
tables and sets the configuration through the register port, which runs on its
own clock. This document gives what is seen at the ports and in the registers,
fully enough to verify the engine from it. ``L`` is the ``LANES`` parameter
(default 8), and ``l`` is a lane number from 0 to L-1.

Ports of dfe_top
----------------

================  ====  ==========  ===========================================
Port              Dir   Width       Description
================  ====  ==========  ===========================================
``core_clk``      in    1           core clock, 1.125 GHz
``core_rst_n``    in    1           core reset, active low, asynchronous assert
``desc_valid``    in    L           descriptor valid, one per lane
``desc_data``     in    112 x L     lane l at bits 112l+111..112l
``desc_ready``    out   L           registered; the lane accepts when high
``res_valid``     out   L           registered; one cycle per result
``res_data``      out   96 x L      lane l at bits 96l+95..96l
``res_credit``    in    L           one pulse returns one result credit
``reg_clk``       in    1           register port clock, 200 MHz, asynchronous
``reg_rst_n``     in    1           register port reset, active low
``reg_req``       in    1           four-phase request
``reg_we``        in    1           1 for a write, 0 for a read
``reg_addr``      in    16          byte address, bits 1..0 ignored
``reg_wdata``     in    32          write data
``reg_ack``       out   1           four-phase acknowledge, registered
``reg_rdata``     out   32          read data, valid while ``reg_ack`` is high
``scan_en``       in    1           scan shift enable, 0 in functional mode
``scan_in``       in    4 + 8L      bits 3..0 top chains, bit 4+8l+c chain c of lane l
``scan_out``      out   4 + 8L      as ``scan_in``
================  ====  ==========  ===========================================

All inputs are sampled and all outputs launched on the rising edge of their
clock. ``desc_*``, ``res_*``, ``core_rst_n`` and ``scan_*`` belong to
``core_clk``, except ``scan_in[3]`` and ``scan_out[3]``, which belong to
``reg_clk`` with ``reg_*``.

Descriptor link
---------------

A descriptor is accepted on a rising edge of ``core_clk`` at which both
``desc_valid[l]`` and ``desc_ready[l]`` are high. ``desc_data`` is ignored in
other cycles. The sender may hold ``desc_valid`` high while ``desc_ready`` is
low, and may change the descriptor while it is not accepted.

Bit 111 tells the two kinds apart. Bits 15..0 are the flow digest in both.
Reserved bits are ignored.

Core-side descriptor (bit 111 = 0):

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
111        side            0
110        esi_present     1 when the packet carries an ESI label
109..90    evi_label       EVI label (20 bits)
89..70     esi_label       ESI label (20 bits), used only when esi_present is 1
69..16     reserved
15..0      digest          flow digest
=========  ==============  ====================================================

Access-side descriptor (bit 111 = 1):

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
111        side            1
110..102   instance        EVPN instance (0 to 511)
101..54    mac_da          destination MAC address
53..22     upstream        upstream forwarding result (32 bits)
21..16     reserved
15..0      digest          flow digest
=========  ==============  ====================================================

Result link
-----------

``res_valid[l]`` is high for exactly one cycle per result, with ``res_data``
valid in the same cycle. The result of a descriptor accepted at edge E0 is
sampled by the receiver at edge E0 + 8. There is no stall on this link. The
receiver must have room for every result for which it has given a credit.
``res_data`` is not defined while ``res_valid`` is low.

Bits 95..94 give the kind of result. Bits not named below are 0.

Drop (kind 0):

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
2..0       reason          1 EVI label out of range, 2 EVI entry invalid,
                           3 ESI label out of range, 4 ESI entry invalid
=========  ==============  ====================================================

Flood (kind 1), for a core-side descriptor:

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
93         src_present     1 when the descriptor had a resolved ESI label
92..87     src_segment     source segment, 0 when src_present is 0
86         src_mode        source segment's redundancy mode, 0 when src_present is 0
85..80     evi_flags       flags of the EVI entry
79..64     flood_pointer   remote flood pointer of the EVI entry
63..0      flood_mask      local segments to flood to
=========  ==============  ====================================================

Pseudowire (kind 2), for an access-side descriptor whose MAC hit and whose
remote segment has a live member:

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
29..26     live_count      live members in the alias row (1 to 8)
25..23     member          index of the selected member (0 to 7)
22..15     remote_segment  remote segment of the MAC entry
14..0      pseudowire      pseudowire of the selected member
=========  ==============  ====================================================

Pass (kind 3), for an access-side descriptor that missed, or hit a remote
segment without live members:

=========  ==============  ====================================================
Bits       Field           Meaning
=========  ==============  ====================================================
32         mac_hit         1 when the MAC hit but no member was live
31..0      upstream        the descriptor's upstream result, unchanged
=========  ==============  ====================================================

Lookup rules
------------

Core-side
~~~~~~~~~

1. The EVI index is ``evi_label - evi_base``. It is in range when
   ``evi_label >= evi_base`` and the index is below 512. Out of range gives
   drop reason 1.
2. The EVI entry is read at that index. An entry with ``valid`` clear gives
   drop reason 2.
3. When ``esi_present`` is 1, the ESI index is ``esi_label - esi_base``, in
   range when ``esi_label >= esi_base`` and the index is below 64. Out of range
   gives drop reason 3. The ESI entry is read at that index, and one with
   ``valid`` clear gives drop reason 4. Otherwise the entry's segment is the
   source segment. When reasons 1 or 2 apply, they win over 3 and 4.
4. The group/DF entry is read at the EVI entry's instance, and the segment
   entry at the source segment.
5. ``flood_mask = flood AND df AND segment_enable``, and the source segment's
   bit is cleared when ``src_present`` is 1. ``segment_enable`` bit s is the
   state bit of segment row s.

Access-side
~~~~~~~~~~~

1. Both ways of the MAC table are read. The row of way w is
   ``instance[7:0] XOR H_w(mac_da)``.
2. Each row holds two entries. An entry hits when its ``valid`` bit is 1, its
   MAC equals ``mac_da`` and its instance bit equals ``instance[8]``. When more
   than one hits, the first in the order way 0 entry 0, way 0 entry 1, way 1
   entry 0, way 1 entry 1 is taken. No hit gives a pass result with
   ``mac_hit`` 0.
3. The alias row is read at the hit entry's remote segment. With ``n`` live
   members (``n`` from 0 to 8), ``n = 0`` gives a pass result with
   ``mac_hit`` 1. Otherwise ``k = digest mod n``, and the selected member is
   the live member with k live members before it, counting from member 0.

MAC hash functions
~~~~~~~~~~~~~~~~~~

With ``b_i = mac_da[8i+7:8i]`` for i from 0 to 5 and ``rotl(x, r)`` an 8-bit
left rotation:

- ``H_0 = b_0 ^ b_1 ^ b_2 ^ b_3 ^ b_4 ^ b_5``
- ``H_1 = b_0 ^ rotl(b_1, 1) ^ rotl(b_2, 2) ^ rotl(b_3, 3) ^ rotl(b_4, 4) ^ rotl(b_5, 5)``

``H_0 XOR H_1`` always has even parity, so a MAC's way-0 row and way-1 row
differ in an even number of bits. Software that moves an entry to the other
way must keep to this pair of rows.

Table entries
-------------

Every lane holds a full replica of every table. A table code names the table
in the command register and on the lane's ``tbl_sel`` port.

=====  ==========  =======  =====  ============================================
Code   Table       Rows     Width  Row address
=====  ==========  =======  =====  ============================================
0      EVI         512      32     EVI index; bit 8 selects the bank
1      ESI         64       21     ESI index
2      Segment     64       28     local segment
3      Group/DF    512      128    instance; bit 8 selects the bank
4      MAC         2 x 256  128    bit 8 selects the way, bits 7..0 the row
5      Alias       256      128    remote segment
8      Config      1        52     none (lane configuration, write only)
=====  ==========  =======  =====  ============================================

Address bits above a table's size are ignored. Codes 6, 7 and 9 to 15 are
not tables.

EVI entry (32 bits):

=========  ==============  ====================================================
31         valid
30..22     instance        EVPN instance
21..6      flood_pointer   remote flood pointer
5..0       flags           returned in the result
=========  ==============  ====================================================

ESI entry (21 bits): bit 20 ``valid``, bits 5..0 ``segment``, bits 19..6
reserved and kept.

Segment entry (28 bits): bit 0 ``mode`` (1 all-active, 0 single-active), bit 7
``state`` (1 up, 0 down), other bits reserved and kept.

Group/DF entry (128 bits): bits 63..0 ``flood`` mask, bits 127..64 ``df`` mask
(1 where this PE is designated forwarder for the instance).

MAC row (128 bits): entry 0 at bits 63..0, entry 1 at bits 127..64. Each
entry has bit 63 ``valid``, bit 62 ``instance_8``, bits 61..14 ``mac``, bits
13..6 ``remote_segment``, bits 5..0 reserved and kept.

Alias row (128 bits): member m at bits 16m+15..16m, each with bit 15 ``live``
and bits 14..0 ``pseudowire``.

Config (code 8): bits 19..0 ``evi_base``, bits 51..32 ``esi_base``. The top
sends it whenever ``EVI_BASE`` or ``ESI_BASE`` is written.

Register port
-------------

The register port is a four-phase handshake on ``reg_clk``:

1. The master sets ``reg_we``, ``reg_addr`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until ``reg_ack`` is high.
2. The port raises ``reg_ack`` when the access has been performed. For a read,
   ``reg_rdata`` is valid while ``reg_ack`` is high.
3. The master lowers ``reg_req``.
4. The port lowers ``reg_ack``. The master may raise ``reg_req`` again on the
   edge after it has seen ``reg_ack`` low.

One access is outstanding at a time. An access takes 5 to 8 ``reg_clk``
cycles, a table write the longest, from the edge that raises ``reg_req`` to
the edge that sees ``reg_ack`` high. The request and the acknowledge each
cross a two-flop synchronizer. The crossing relies on ``core_clk`` running at
least four times as fast as ``reg_clk`` (5.6 times at the specified clocks):
the core answers a change of request within four core cycles, before the
``reg_clk`` side looks at the acknowledge again.

Registers
---------

Addresses are byte addresses. Unmapped addresses, and bits that are not
named, read 0 and ignore writes. Every register is in the core domain and is
cleared by a core reset.

======  ============  ======  ==============================================
Addr    Name          Access  Contents
======  ============  ======  ==============================================
0x0000  ID            R       bits 31..16 0xDFE0, bits 7..0 ``LANES``
0x0004  CONTROL       RW      bit 0 ``enable``, reset 0
0x0008  STATUS        R/W1C   see below
0x000C  EVI_BASE      RW      bits 19..0, reset 0; a write sends the config
                              and is acknowledged after the lanes have
                              loaded it
0x0010  ESI_BASE      RW      bits 19..0, reset 0; a write sends the config
                              and is acknowledged after the lanes have
                              loaded it
0x0014  COMMAND       RW      starts a table write or read, see below
0x0018  READ_DATA     R       word returned by the last table read
0x0020  STAGE_0       RW      staging row bits 31..0
0x0024  STAGE_1       RW      staging row bits 63..32
0x0028  STAGE_2       RW      staging row bits 95..64
0x002C  STAGE_3       RW      staging row bits 127..96
0x0040  CREDIT_l      RW      at 0x0040 + 4l, bits 5..0, reset 16
======  ============  ======  ==============================================

STATUS:

=====  ==============  =====================================================
Bit    Name            Meaning
=====  ==============  =====================================================
0      read_busy       a table read is waiting in its lane
1      read_done       READ_DATA holds the last read's word; cleared by the
                       next read command that is taken
2      read_overrun    a read command naming a table and a lane below
                       ``LANES`` came while ``read_busy`` was set and was
                       dropped; write 1 to clear
3      bad_command     a command named a code that is not a table, a read of
                       the config, or a read of a lane at or above ``LANES``;
                       write 1 to clear
4      reset_seen      set by a core reset; write 1 to clear
5      credits_loaded  the credit counters have been loaded since the last
                       core reset
=====  ==============  =====================================================

``reset_seen`` reads 1 after every core reset. Software uses it to find that
the link was reset and the configuration must be written again.

COMMAND:

========  ==========  ========================================================
Bits      Field       Meaning
========  ==========  ========================================================
31        read        1 read, 0 write
30..28    lane        lane for a read; ignored by a write
27..26    word        32-bit word of the row for a read
24..16    row         row address, as in the table of codes
3..0      table       table code
========  ==========  ========================================================

A write command writes the staging row to the named row of every lane. For a
table narrower than 128 bits the low bits of the staging row are written. Its
``reg_ack`` comes after the row has been written in every lane, so any later
access sees it.

A write command with code 8 sends the config from EVI_BASE and ESI_BASE
again, taking a slot like a table write. A command that sets
``bad_command`` is dropped and takes no slot.

A read command is acknowledged at once and sets ``read_busy``. The read is
served in the named lane and its word is then placed in READ_DATA, with
``read_done`` set and ``read_busy`` cleared. Software polls STATUS. For a
table narrower than 32 bits, word 0 holds the entry in its low bits, the bits
above it read 0, and the other words read 0.

Table writes and lookups
------------------------

A table write takes one lookup slot on every lane. The top holds
``desc_ready`` low on every lane for one cycle, and the write reaches every
lane's replica at the same edge. Descriptors accepted before that cycle see
the old row in every table, including the segment enable bit, and those
accepted after it see the new row. The same holds for a config write and the
label bases.

A table read never holds ``desc_ready`` low. It waits in its lane until the
target macro is idle at its read stage, and is served there. A macro is idle
in a cycle where no descriptor reads it and no write writes it, which happens
on an empty slot, a descriptor of the other side, a core-side descriptor that
reads the other bank, one without an ESI label (ESI table), one that is
dropped before the second read (group/DF and segment tables), an
access-side descriptor that missed (alias table), and the slot of a config
write or of a table write to another macro. Under traffic that keeps the macro
busy the read waits, and ``read_busy`` stays set. The register port is not
blocked: writes and other accesses go on, and a config write (code 8) gives
the read its slot.

A table read issued after a table write to the same row returns the written
data, because the write is acknowledged only after it has been written.

Flow control
------------

Each lane has a credit counter. An accept takes one credit, and each
``res_credit`` pulse returns one. A pulse may also grant a credit that no
accept has taken. ``desc_ready[l]`` is high only while the lane is enabled, a
credit is free and no table or config write takes the slot. A credit pulse
sampled at edge C is counted in time for an accept at edge C + 3, so with the
receiver launching a credit T cycles after it samples a result, a lane
accepts every cycle when its credit count is at least 12 + T.

The counter of lane l is loaded from CREDIT_l at the write that first sets
``enable`` after a core reset, which also sets ``credits_loaded``. Credit
pulses before that are ignored. After it, writes to CREDIT_l have no effect
on the counter until the next core reset, and pulses are counted whether the
lane is enabled or not, so clearing and setting ``enable`` never grants a
credit that the receiver still holds. The counter saturates at 63.

Resets
------

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
at any time, each independently of the other. Each is synchronized in its own
domain by two flops.

Core reset:

- ``core_rst_n`` must stay low over at least one rising edge of
  ``core_clk``. A shorter pulse may be ignored.
- ``desc_ready`` and ``res_valid`` are low from the third rising edge of
  ``core_clk`` after ``core_rst_n`` falls until the reset is released, and
  ``desc_ready`` stays low until software sets ``enable`` again. Results
  launched before that third edge are valid.
- The core domain holds its reset for three cycles after the synchronized
  reset releases, so that even a one-cycle reset reaches every lane through
  the registers of the lane reset.
- Descriptors in flight are lost and get no result. The sender and the
  receiver must be reset with the engine, since credit counts start again.
- Every pipeline, credit counter and register of the register map is
  cleared, and ``reset_seen`` is set. Table contents are kept, including the
  segment enable bits, which are a copy of the segment rows.
- A waiting table read is dropped.
- A table write that the reset cuts is performed in every lane or in none,
  at its own row and with its own data. No other row of any table changes,
  whatever the position of the reset against the write's slot.
- No new acknowledge is given while the core domain is in reset. An
  acknowledge that was already in the ``reg_clk`` synchronizer when the reset
  took hold still completes its access, which was performed, and a read
  returns its word.
- A request that is still high after the core reset is acknowledged without
  being performed, and a read returns 0, if it was raised before the last
  rising edge of ``core_clk`` at which ``core_rst_n`` is low. A request raised
  after that edge is performed on the cleared registers. Within one
  ``core_clk`` cycle of that edge either outcome can occur. An access that
  was performed before the reset is not performed again.
- A request that a register reset cuts counts as still high until the port
  has left it, at the third rising edge of ``reg_clk`` after ``reg_rst_n``
  falls. So it is not performed after a core reset that it was raised
  before, even where ``reg_req`` fell before that core reset ended.
- The core domain starts serving requests again at most 7 ``core_clk``
  cycles after ``core_rst_n`` rises, and a request that waited then takes its
  usual time.
- A request counts as raised when ``reg_req`` rises at the pin, whatever
  the state of the register port. A request that is high when the port
  leaves a register reset, held through it or raised during it, is taken as
  a new access under the same rule. It is acknowledged without being
  performed if a core reset had its last low ``core_clk`` edge after the
  request was raised.

Register reset:

- ``reg_rst_n`` must stay low over at least two rising edges of ``reg_clk``.
- ``reg_ack`` is low from the third rising edge of ``reg_clk`` after
  ``reg_rst_n`` falls, and the port ignores ``reg_req`` until the reset is
  released.
- An access whose request the port had already passed to the core domain is
  performed once, unless a core reset drops it under the rules above. Its
  acknowledge is not given.
- After the reset, the port waits for the core side to be idle before it
  takes the next request, so a stale acknowledge never completes a new
  access.

After power-up, software must write every row of every table, including all
64 segment rows, before it first sets ``enable``. The expected order after a
core reset is: clear ``reset_seen``, write EVI_BASE, ESI_BASE and the CREDIT_l
registers, then set ``enable``.

Requests that meet
------------------

=====================================  ========================================
Case                                   Outcome
=====================================  ========================================
Table write and lookup of the same     Descriptors accepted before the write's
row                                    slot see the old row, later ones the
                                       new row.
Table read under traffic that keeps    The read waits, ``read_busy`` stays set,
its macro busy                         and other accesses go on. A config
                                       write, or a table write to another
                                       macro, gives the read a slot. A write
                                       to its own macro does not.
Two commands back to back              Each write is acknowledged after it has
                                       been written, so they are performed in
                                       order. A read of a table in a lane
                                       below ``LANES`` while another read
                                       waits is dropped and sets
                                       ``read_overrun``.
Table read and table write in flight   The read is served at the first idle
to one row                             cycle of its macro after the write, and
                                       returns the written data.
Credit pulse during core reset         Ignored, as are pulses until the
                                       counters are loaded.
Credit pulse in the cycle of an        Both are counted.
accept
Descriptor in the first cycle after    Not accepted: ``desc_ready`` is low
core reset ends                        until ``enable`` is set.
Register access in the first cycle     Served: the master holds ``reg_req``
after register reset ends              until ``reg_ack``, which comes once the
                                       port has left reset.
Register access in the first cycle     Served normally once the core domain
after core reset ends                  has left reset. It sees cleared
                                       registers.
=====================================  ========================================

Ports of dfe_lane
-----------------

The lane is hardened once and placed L times. Every data port is registered
inside the lane next to its pin.

================  ====  =====  ==============================================
Port              Dir   Width  Description
================  ====  =====  ==============================================
``core_clk``      in    1      core clock
``rst_n``         in    1      synchronous reset, active low, from the top
``desc_valid``    in    1      descriptor valid, sampled at E1
``desc_data``     in    112    descriptor
``tbl_wr``        in    1      one-cycle pulse: write or config write
``tbl_rd``        in    1      one-cycle pulse: table read
``tbl_sel``       in    4      table code
``tbl_addr``      in    9      row address
``tbl_word``      in    2      word of a read
``tbl_wdata``     in    128    row to write
``tbl_rdata``     out   32     word read
``tbl_rvalid``    out   1      one-cycle pulse with ``tbl_rdata``
``res_valid``     out   1      result valid, launched at E6
``res_data``      out   96     result
``scan_en``       in    1      scan shift enable
``scan_in``       in    8      scan chain inputs
``scan_out``      out   8      scan chain outputs
================  ====  =====  ==============================================

The top keeps ``tbl_sel``, ``tbl_addr`` and ``tbl_wdata`` stable from the
cycle of a ``tbl_wr`` pulse for the 4 cycles after it. The lane takes a
read's ``tbl_sel``, ``tbl_addr`` and ``tbl_word`` with the ``tbl_rd`` pulse
and keeps them until the read is served, so a write may use the bus while a
read waits. A ``tbl_wr`` comes with ``desc_valid`` low at the lane. The lane writes tables
with code 0, 1 and 4 at E2 and tables 2, 3 and 5 at E4 of that slot, and
loads the config at E1. The top issues a ``tbl_rd`` to one lane at a time.
While ``rst_n`` is low the lane drives ``res_valid`` and ``tbl_rvalid`` low,
clears its pipeline and config, and drops a waiting read.
