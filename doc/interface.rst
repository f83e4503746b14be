.. ----------------------------------------------------------------------------
.. interface.rst  Ports, formats, messages and ordering rules
.. ----------------------------------------------------------------------------

=====================================
Coronet-CE interface specification
=====================================

1 Overview
==========

Coronet-CE accepts connect requests from the transport engine and answers each
one with a 256-bit descriptor. An open looks its destination up in the route
cache, keeps up to four healthy paths, takes a connection ID and splits an
initial sequence range across the kept paths. A close frees a connection ID.
Routes come from the fabric manager over a 32-bit control-plane stream, which
also carries configuration access. This document gives everything that is
visible at the ports, bit by bit, and the outcome of every case in which
requests meet on one destination, set, group, ID or bank.

All times are counted in clk_core cycles unless stated. Edge *n* is the rising
clk_core edge that ends cycle *n*. A transfer on a valid/ready interface happens
at an edge at which both valid and ready are high. Bit 0 is the least
significant bit. Reserved fields are written as zero and ignored on input.

2 Ports
=======

Table 1 lists the ports. Every output is driven by a register, and every input
is registered before it reaches other logic, with the exception of desc_ready
and cpout_ready, which directly qualify the output register's pop.

.. table:: Table 1. Ports

   ============== ===== ====== ========= ==================================================
   Port           Width Dir    Clock     Function
   ============== ===== ====== ========= ==================================================
   clk_core       1     in     -         core clock, 900 MHz
   clk_cp         1     in     -         control-plane clock, 400 MHz, asynchronous
   rst_core_n     1     in     clk_core  core reset, active low, asynchronous assertion
                                         and release, no hold check (section 2.1)
   rst_cp_n       1     in     clk_cp    control-plane reset, active low, asynchronous
                                         assertion and release, no hold check (section 2.1)
   req_valid      1     in     clk_core  request valid
   req_data       64    in     clk_core  request word (section 3)
   req_ready      1     out    clk_core  request ready
   desc_valid     1     out    clk_core  descriptor valid
   desc_data      256   out    clk_core  descriptor (section 4)
   desc_ready     1     in     clk_core  descriptor ready
   health_vec     64    in     clk_core  port health, bit *p* high when egress port *p* is usable
   cpin_valid     1     in     clk_cp    control-plane input word valid
   cpin_data      32    in     clk_cp    control-plane input word (section 6)
   cpin_ready     1     out    clk_cp    control-plane input ready
   cpout_valid    1     out    clk_cp    control-plane output word valid
   cpout_data     32    out    clk_cp    control-plane output word (section 6)
   cpout_ready    1     in     clk_cp    control-plane output ready
   scan_en        1     in     both      scan shift enable, 0 in functional mode,
                                         no hold check (section 2.1)
   scan_in        16    in     both      scan chain inputs (chains 0-14 clk_core, 15 clk_cp)
   scan_out       16    out    both      scan chain outputs
   ============== ===== ====== ========= ==================================================

Both valid/ready interfaces follow the usual rules. A source holds valid and its
word until the transfer. The block's ready outputs can fall without a transfer.

2.1 Resets and scan enable
--------------------------

Each reset enters only the first stage of its own two-stage synchronizer
(section 8), so the chip can assert and release it at any time relative to its
clock. The block bounds the wire from the reset pin to that first stage to one
period of the stage's clock, which is 1,111 ps for rst_core_n on clk_core and
2,500 ps for rst_cp_n on clk_cp. No hold is checked on either wire, because the
synchronizer takes any arrival. A timing model of the block therefore gives
each reset a setup arc on its clock and no hold arc. That arc describes only
the block's own bound. The requirement on the reset itself is its minimum
length and the order given in section 8.

scan_en selects the shift path of every scan flop and opens every clock gate.
It must be held at 0 in functional mode. In test it must change only between
shift cycles, either while both clocks are stopped or at least 10 ns (one shift
period) before the next rising edge of either clock at the block's pins. The
block bounds every path from scan_en to 10 ns and checks no hold on it, so a
timing model of the block gives scan_en a setup arc on each clock and no hold
arc.

3 Request word
==============

A request is an open or a close. Table 2 gives the fields of req_data.

.. table:: Table 2. Request word

   ======== ======== ===========================================================
   Bits     Field    Meaning
   ======== ======== ===========================================================
   63:62    opcode   01 open, 10 close, 00 and 11 unknown
   61:60    -        reserved
   59:44    tenant   tenant of the connection
   43:24    tag      transport engine's tag, returned in the descriptor
   23:0     dest     destination (open); a close carries the ID in dest[8:0]
                     and ignores dest[23:9]
   ======== ======== ===========================================================

The route cache set of a destination is dest[7:0] xor dest[15:8] xor
dest[23:16]. Its cache tag is dest[23:8] and its group is dest[23:16].

4 Descriptor
============

Every accepted request gets exactly one descriptor, unless a core reset
intervenes (section 8). Descriptors are written in commit order and leave in
that order. Table 3 gives the fields common to every descriptor.

.. table:: Table 3. Common descriptor fields

   ======== ======== ===========================================================
   Bits     Field    Meaning
   ======== ======== ===========================================================
   255:254  type     the request's opcode (01 open, 10 close, 00 or 11 unknown)
   253:250  status   Table 6
   249:241  id       connection ID (open: the ID given; close: the ID named)
   240:221  tag      the request's tag
   ======== ======== ===========================================================

Table 4 gives the rest of an open descriptor with status ok.

.. table:: Table 4. Open descriptor, status ok

   ======== ========== =========================================================
   Bits     Field      Meaning
   ======== ========== =========================================================
   220:206  version    route version that the open used
   205:203  count      number of kept paths, 1 to 4
   202:171  isn        initial sequence number
   170:168  -          zero
   167:0    paths      kept path *i* (0 to count-1) at bits 42i+41 to 42i
   ======== ========== =========================================================

Each kept path is 42 bits: egress port in bits 41:36, entropy label in bits 35:16
and sequence length in bits 15:0, relative to the path's base 42i. Kept paths
are packed from slot 0 in the order of their index in the route entry. Unused
slots are zero. Table 5 gives the rest of a close descriptor with status ok.

.. table:: Table 5. Close descriptor, status ok

   ======== ========== =========================================================
   Bits     Field      Meaning
   ======== ========== =========================================================
   220:197  dest       destination stored for the connection
   196:181  tenant     tenant stored for the connection
   180:178  count      number of kept paths of the connection, 1 to 4
   177:154  egress     egress port of kept path *i* at bits 154+6i+5 to 154+6i,
                       unused slots zero
   153:0    -          zero
   ======== ========== =========================================================

A descriptor with a status other than ok carries only type, status, id and tag.
Its id is zero for an open and for an unknown opcode, and the named ID for a
close. All other bits are zero. Table 6 lists the status codes.

.. table:: Table 6. Status codes

   ====== =========== ==============================================================
   Code   Name        Cause
   ====== =========== ==============================================================
   0      ok          the open or close took effect
   1      no_id       open: the free-ID queue was empty at S5
   2      no_path     open: no path of the route is valid, weighted and healthy
   3      no_route    open: the lookup for its destination was given up
   4      busy        open: a miss or a stale open found the pending table full
   5      not_open    close: the ID is not open (section 7.4)
   6      tenant      close: the stored tenant differs from the request's
   7      bad_opcode  unknown opcode
   ====== =========== ==============================================================

5 Open processing
=================

5.1 Pipeline and latency
------------------------

A request is accepted into a two-entry input queue. Requests, replays from the
pending table and slots of the update engine enter a seven-stage pipeline, one
slot per cycle, in this priority: update write slot, update read slot, replay,
new request. A request or replay is issued only while a descriptor credit is
free. There are as many credits as descriptor FIFO entries (10), so a full
descriptor FIFO never stalls a slot inside the pipeline.

A request accepted at edge 0 into an empty queue and issued at once is in S1 in
cycle 1 and in S7 in cycle 7. Its descriptor is written into the descriptor FIFO
at edge 7 and shows on desc_data, with desc_valid high, right after edge 7. The
hit latency is counted from the accepting edge to the edge after which the
descriptor shows, so it is 7 cycles without contention.

5.2 Hit check
-------------

In S2 the slot reads the tag word of its set and the generation entry of its
group. A way hits when its valid bit is set, its tag equals dest[23:8] and its
version equals the group's version from the same read. At most one way hits,
because a set never holds one tag twice. On a hit the way's route entry is used
and the set's tree replacement state is updated (S4). On a miss the open goes to
the pending table (section 5.5).

5.3 Path selection
------------------

A route entry holds four paths. Path *j* is kept when its valid bit is set, its
weight is not zero and health_vec bit *egress* is high. The health vector used is
the one registered at the edge that ends the open's S4 cycle. An open with no
kept path ends with status no_path and takes no ID.

5.4 Sequence split
------------------

The open's range is 2^k, where k is the group's range exponent read with the
version. W is the sum of the kept paths' weights (1 to 124) and
R = floor(65536 / W). Every kept path but the last gets the length

    length_i = (w_i * R) >> (16 - k)

and the last kept path gets 2^k minus the sum of the other lengths, so the
lengths add up to 2^k exactly. With one kept path its length is 2^k.

The initial sequence number is a 32-bit counter. It is loaded from ISN_SEED at
a core reset and at a write of ISN_SEED, and it advances by 65536 after every
open descriptor with status ok, in descriptor order. An open descriptor carries
the counter's value before its own advance.

5.5 Misses and the pending table
--------------------------------

The pending table has P entries (P = 16). A miss enters the table at S4. If no
entry of the same destination is waiting for a lookup, the new entry sends a
LOOKUP message and owns its time-out. Otherwise it joins the waiting
destination, and no further LOOKUP is sent. A miss that finds no free entry ends
with status busy. When a miss at S4 and a stale open at S7 need the last free
entry in one cycle, the miss takes it and the stale open ends busy.

A FILL or UPDATE of a destination makes every waiting entry of that destination
ready. Ready entries replay through the pipeline, one per cycle at most, and
leave the table when they issue. A replay that misses again enters the table
again as a new miss.

A lookup that gets no FILL or UPDATE of its destination within LOOKUP_TIMEOUT
is sent again, up to LOOKUP_RETRIES times. The core passes every cpout word
through a one-word output register into the cpout FIFO, and a lookup's time-out
runs from the cycle in which its LOOKUP enters that register. This is one cycle
before the word is written into the FIFO, or earlier while the FIFO is full, so
a LOOKUP that waits in the FIFO behind a stalled cpout is timed. The time-out is
measured in steps of 16 cycles, so a lookup times out between
16 x (LOOKUP_TIMEOUT - 1) and 16 x LOOKUP_TIMEOUT cycles after its LOOKUP
entered the register.

When the last resend also times out, every waiting entry of that destination
ends with status no_route and one EVENT lookup_given_up is sent. A FILL or
UPDATE of the destination that is broadcast (section 7.2) in the cycle of that
time-out makes the entries ready instead. One broadcast in any later cycle, the
next one included, no longer does. Entries with status no_route leave through
the pipeline as reject slots and need a descriptor credit like a replay. The
entry that sent a lookup given up stays in use, also after its own reject slot
has issued, until its EVENT lookup_given_up enters the cpout output register,
and STATUS counts it.

5.6 Connection IDs
------------------

IDs 0 to 511 are kept in a committed bitmap. A free-ID queue of four entries is
filled with the lowest IDs that are neither committed nor held by an open in
flight. An open takes the head of the queue at S5 and ends with status no_id if
the queue is empty. Which free ID an open gets is not specified. An ID freed by
a close is available to opens that reach S5 eight cycles or more after that
close's S7.

At S7 an open with status ok sets its ID's committed bit, stores its path count
and writes its connection record (destination, tenant, kept paths' egress
ports) into the connection table. An open that ends otherwise returns its ID.

6 Control-plane messages
========================

6.1 Framing
-----------

Every message is one or more 32-bit words. The first word carries the opcode in
bits 31:28, which gives the message's length. On cpin the block frames messages
by that length. After either reset the next word in each direction is a first
word. Table 7 lists the cpin messages.

.. table:: Table 7. cpin messages

   ====== ============ ===== ======================================================================
   Code   Message      Words First word
   ====== ============ ===== ======================================================================
   1      FILL         5     [23:0] dest
   2      UPDATE       5     [27:24] k, [23:0] dest
   3      INVALIDATE   1     [27:24] k, [7:0] group
   4      CFG_WRITE    2     [7:0] address; second word is the data
   5      CFG_READ     1     [7:0] address
   other  (malformed)  1     ignored, EVENT malformed is sent
   ====== ============ ===== ======================================================================

Words 2 to 5 of FILL and UPDATE are paths 0 to 3 of the route entry, in the
format of Table 8.

.. table:: Table 8. Path word

   ======== ========= ======================================================
   Bits     Field     Meaning
   ======== ========= ======================================================
   31       valid     path present
   30:25    egress    egress port, 0 to 63
   24:5     entropy   entropy label
   4:0      weight    weight, 0 to 31
   ======== ========= ======================================================

Table 9 lists the cpout messages.

.. table:: Table 9. cpout messages

   ====== ============ ===== ======================================================================
   Code   Message      Words First word
   ====== ============ ===== ======================================================================
   8      LOOKUP       1     [23:0] dest
   9      CFG_DATA     2     [7:0] address; second word is the data
   10     EVENT        1     [27:24] event code (Table 10), [23:0] argument
   ====== ============ ===== ======================================================================

EVENT carries one of the event codes of Table 10.

.. table:: Table 10. Event codes

   ====== ================= =====================================================
   Code   Event             Argument
   ====== ================= =====================================================
   0      core_reset        zero; first message that the core writes after each
                            core reset (section 8)
   1      cp_reset          zero; first message on cpout after each control-plane
                            reset
   2      malformed         bits 23:0 of the malformed first word
   3      lookup_given_up   the destination
   4      bump_held         the group, in bits 7:0
   ====== ================= =====================================================

6.2 Effects
-----------

Messages are applied in stream order, one at a time, by the update engine.

* FILL installs the route at its group's current version.
* UPDATE adds one to its group's version (modulo 2^15), sets the group's range
  exponent to k and installs the route at the new version.
* INVALIDATE adds one to its group's version and sets its range exponent to k.
* CFG_WRITE writes a register (section 9). A write to a read-only or unmapped
  address is ignored.
* CFG_READ is answered by CFG_DATA with the register's value (zero for an
  unmapped address).

The way written by FILL or UPDATE is the way of the set whose tag equals
dest[23:8], whatever its version, else the lowest-numbered invalid way, else
the way named by the set's tree replacement state. The written way becomes the
most recently used. The state is read while the operation's read slot is in S3,
and an access updates it two cycles after its S4, so a hit on the set in the two
cycles before that read may not count in the choice.

6.3 Scrubbing and the version bound
-----------------------------------

Every SCRUB_INTERVAL cycles the update engine visits the next set, in order 0
to 255, and clears every valid way whose version differs from its group's
current version. A pass is 256 visits. At most 16,383 version bumps are applied
in one pass. A further UPDATE or INVALIDATE waits at the head of the stream
until the next pass starts, and one EVENT bump_held is sent for it. A cached way
therefore sees fewer than 2^15 bumps of its group between two visits, so a stale
way can never match again after the version wraps.

7 Ordering rules
================

7.1 General
-----------

Descriptors of different requests can leave in any order relative to the
requests' acceptance, because misses and replays wait in the pending table. Two
opens to one destination are not ordered. Every descriptor carries its
request's tag, and an open descriptor carries the version that it used.

7.2 Open against UPDATE or INVALIDATE
-------------------------------------

The update engine reads the tag word and generation entry in a read slot and
writes them in a write slot three cycles later. In the cycle in which the write
slot writes the macros, its group and, for FILL and UPDATE, its destination are
broadcast to every open in S3 to S7 and to the pending table.

* An open of the bumped group in S3 to S7 is stale, also when it would end
  with no_id or no_path. A busy open and a no_route reject slot are not. At S7
  a stale open returns its ID, if it took one, and re-enters the pending table
  as ready, so it replays (busy if the table is full). It gets no descriptor
  from the stale pass.
* An open is replayed each time a bump of its group meets it in S3 to S7, and
  the number of replays is not bounded.
* An open that reads the tables after the write sees the new version and route.
* Hence an open descriptor with status ok never carries a version that was
  stale when it was written, and an open racing an UPDATE of its group leaves
  with the new version.

7.3 Open against FILL
---------------------

* An open that missed on the installed destination and is in S3 to S7 enters
  the pending table as ready and replays at once.
* A waiting pending entry of the destination becomes ready.
* An open whose S2 read follows the FILL's write uses the new route.
* An open that hit an older entry of the same destination at the same version
  may leave with either route. The order is free.

7.4 Close against open and close on one ID
-------------------------------------------

* A close is accepted only if, at its S7, the ID's committed bit is set, the
  stored tenant equals the request's tenant, and no open of the same ID
  committed while the close was in S2 to S6. Otherwise it ends with not_open
  (checked first) or tenant.
* A close that is accepted clears the committed bit. A second close of the same
  ID, in flight or later, ends with not_open.
* A close of an ID that an open in flight holds ends with not_open.
* An open that commits an ID and a close of that ID accepted later are in that
  order, and the close sees the open's record.

7.5 Connection banks
--------------------

The connection table has two banks chosen by ID[0]. A close reads its record in
S2. An open writes its record in S7. When the two meet on one bank in one cycle
the write waits in the bank's five-entry write buffer and retires, oldest first,
in the bank's next cycle without a close read. A close whose ID is in the buffer
reads the buffer's newest record of that ID. Closes are never held.

8 Resets
========

Each reset pin passes a two-stage synchronizer in its own domain. A register
behind the synchronizer is the domain's reset and resets the domain
synchronously, and "in reset" below means that register. The port registers
(req_ready and desc_valid on clk_core, cpin_ready and cpout_valid on clk_cp)
are cleared from the synchronizer output, one cycle ahead of the domain, and
reopen only after the domain has left reset.

Edges of each clock are counted as in section 1. When a reset pin falls
between edges n-1 and n of its clock, the domain is in reset from edge n+2 on,
and the port outputs are low in the cycle that ends at edge n+3 and after. A
fall too close to edge n for the first stage to take it counts as a fall
between edges n and n+1. A transfer at edge n+2 or earlier meets logic that is
not in reset, and no transfer happens while the domain is in reset. Table 11
gives the effect of each reset alone.

.. table:: Table 11. Reset effects

   ============ ==============================================================================
   Reset        Effect
   ============ ==============================================================================
   rst_core_n   Every request in flight and every descriptor not yet transferred is dropped.
                Pipeline, pending table, free bitmap (all free), path counts, replacement state,
                descriptor FIFO and configuration registers return to reset values. After
                release a 256-cycle sweep clears the tag macro and writes every generation
                entry with version 0 and the configured default range. req_ready stays low
                until the sweep ends. cpin words can be accepted during the sweep, and no
                message takes effect before it ends. Every cpin message that the core had not
                finished at the reset is then read again from its first word and applied,
                followed by the messages queued behind it. A cpout message that the core had
                written whole is still sent, ahead of EVENT core_reset. One that it had
                started to write is dropped, so no part of it is sent. An EVENT
                lookup_given_up not yet written into the cpout FIFO is not sent, since its
                opens have already been answered no_route. The first cpout message written
                by the core afterwards is EVENT core_reset.
   rst_cp_n     Every cpin word transferred before the control plane is in reset is written
                into the crossing FIFO, so every cpin message whose last word was
                transferred before the reset is applied. A partly received message is
                dropped. The fabric manager's stream interface is reset by the same reset,
                so both ends restart framing and the next word in each direction is a first
                word. A fabric manager whose interface takes rst_cp_n through its own
                synchronizer therefore loses no message that it has sent whole. The first
                cpout message afterwards is EVENT cp_reset. A cpout message that was partly
                transferred at the reset is sent again whole after it, and then the messages
                queued behind it. Every pending lookup that had been sent is marked unsent
                and sent again, so one LOOKUP of a destination can appear twice.
   ============ ==============================================================================

req_ready and desc_valid are low while the core is in reset, and cpin_ready and
cpout_valid are low while the control plane is in reset. cpin_ready is also low
while the core's reset, passed to clk_cp through a status synchronizer, is
asserted. The crossing FIFOs' pointers are cleared only while both domains are
in reset, so a reset of one domain alone loses no whole message.

A cpin message is finished, and leaves the crossing FIFO, when it has taken
effect. Table 12 gives the point for each message. A FILL, UPDATE or
INVALIDATE that is applied again after a core reset has the effect of one
application, because the sweep has cleared the cache and every version. A cpout
message leaves its crossing FIFO when its last word is transferred on cpout.
Therefore a reset of one domain alone loses no CFG_READ, and the fabric manager
can wait for every answer. A reset of both domains together clears both FIFOs,
and every cpin message not yet finished and every CFG_DATA not yet transferred
is lost.

.. table:: Table 12. Point at which a cpin message is finished

   ===================== ===================================================
   Message               Finished when
   ===================== ===================================================
   FILL, UPDATE          its write slot issues
   INVALIDATE            its write slot issues
   CFG_WRITE             the register is written
   CFG_READ              the last word of its CFG_DATA enters the cpout FIFO
   malformed word        its EVENT malformed enters the cpout FIFO
   ===================== ===================================================

A held UPDATE or INVALIDATE (section 6.3) is not finished until its write slot
issues, so a core reset while it is held makes it read again after the sweep.

Each reset must be held low for at least 40 ns (16 clk_cp cycles, 36 clk_core
cycles). That covers its own synchronizer and reset register (4 cycles of its
clock), the status synchronizer in the other domain (3 clk_cp cycles at most)
and, when both resets are asserted, the pointer clear on both sides, with
margin. When both are asserted they must overlap by at least 40 ns. A reset of
one domain must not start within 20 ns after the other domain's reset ends,
unless the two overlap by 40 ns, because each side clears its crossing pointers
only while it sees the other side in reset. At power-up both resets must be
asserted together with both clocks running. After a reset of both domains, and
at power-up, EVENT cp_reset is sent first and EVENT core_reset next.

9 Configuration registers
=========================

Table 13 lists the registers. They are read and written with CFG_READ and
CFG_WRITE and return to their reset values at a core reset. A write takes
effect for operations that start after the update engine has taken its last
word. A write of LOOKUP_TIMEOUT or LOOKUP_RETRIES also applies to lookups
already waiting. A lookup that has already waited as long as the new
LOOKUP_TIMEOUT times out at its next 16-cycle step, and one that has already
been resent as often as the new LOOKUP_RETRIES allows is given up at its next
time-out.

.. table:: Table 13. Configuration registers

   ======= ================ ======= ======== ====================================================
   Address Name             Bits    Reset    Function
   ======= ================ ======= ======== ====================================================
   0x00    ID               31:0    43450002 read-only block identifier, whose bits [7:0]
                                             are the revision (0x02 in this release,
                                             programmable in metal)
   0x01    LOOKUP_TIMEOUT   7:0     64       lookup time-out in units of 16 cycles (0 acts as 1)
   0x02    LOOKUP_RETRIES   3:0     3        resends before a lookup is given up
   0x03    DEFAULT_RANGE    3:0     12       range exponent written by the sweep
   0x04    SCRUB_INTERVAL   15:0    512      cycles between scrub visits (below 16 acts as 16)
   0x05    ISN_SEED         31:0    0        initial sequence number; a write reloads the counter
   0x06    STATUS           31:0    -        read-only: [5:0] pending entries in use
                                             (section 5.5), [8] sweep done, [25:16]
                                             connection IDs committed
   ======= ================ ======= ======== ====================================================

Unused bits read as zero. Because the registers return to their reset values
at a core reset, the sweep that follows always writes the reset value of
DEFAULT_RANGE (12).
