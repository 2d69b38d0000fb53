Navarrete-PSR interface
=======================

The resolver turns the top MPLS label of each packet into a forwarding result
for four packet pipes. This page gives what is seen at the ports of both levels
(``psr_top`` and ``psr_lane``), the table and packet formats, and the outcome
wherever two requests meet on one address or resource. Every rule that the
testbench checks is stated here once. Bit 0 is the least significant bit of
every field.

Top ports
---------

The lookup, result and scan ports are sampled or driven on the rising edge of
``core_clk``, except scan chain 18, which is on ``cfg_clk``. The configuration
ports are on the rising edge of ``cfg_clk``.
``k`` is the pipe number, 0 to 3.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``
     - in
     - 1
     - core clock, 943 ps
   * - ``core_rst_n``
     - in
     - 1
     - core reset, active low, asynchronous
   * - ``cfg_clk``
     - in
     - 1
     - configuration clock, 2.0 ns, asynchronous to ``core_clk``
   * - ``cfg_rst_n``
     - in
     - 1
     - configuration reset, active low, asynchronous
   * - ``lookupk_valid``
     - in
     - 1
     - a lookup is present in this cycle
   * - ``lookupk_label``
     - in
     - 20
     - top label of the packet
   * - ``lookupk_hash``
     - in
     - 16
     - flow hash
   * - ``lookupk_tag``
     - in
     - 8
     - opaque tag, returned with the result
   * - ``resultk_valid``
     - out
     - 1
     - a result is present in this cycle
   * - ``resultk_label``
     - out
     - 20
     - outgoing label
   * - ``resultk_port``
     - out
     - 8
     - egress port
   * - ``resultk_neighbor``
     - out
     - 6
     - neighbor number
   * - ``resultk_action``
     - out
     - 2
     - label action (see `Actions`_)
   * - ``resultk_flags``
     - out
     - 8
     - exception flags (see `Result flags`_)
   * - ``resultk_tag``
     - out
     - 8
     - tag of the lookup
   * - ``cfg_in_valid``, ``cfg_in_ready``
     - in, out
     - 1, 1
     - configuration input handshake
   * - ``cfg_in_data``, ``cfg_in_last``
     - in
     - 64, 1
     - configuration input beat and end of packet
   * - ``cfg_out_valid``, ``cfg_out_ready``
     - out, in
     - 1, 1
     - read-back output handshake
   * - ``cfg_out_data``, ``cfg_out_last``
     - out
     - 64, 1
     - read-back beat and end of packet
   * - ``scan_en``
     - in
     - 1
     - scan shift enable, also the test enable of every clock gate
   * - ``scan_in``, ``scan_out``
     - in, out
     - 19, 19
     - scan chains: bits 4k to 4k+3 are lane k's, 16 and 17 the top's
       ``core_clk`` chains, 18 the ``cfg_clk`` chain

A beat moves on a configuration channel in each cycle in which ``valid`` and
``ready`` are both high. ``valid`` does not wait for ``ready``, and once high it
stays high, with the beat unchanged, until the beat moves. The lookup and
result ports have no handshake: a lookup is taken in every cycle in which
``lookupk_valid`` is high, outside reset.

Lane ports
----------

``psr_lane`` is timed against ``core_clk`` alone. Its reset is already
synchronous to ``core_clk``; ``core_rst_n`` must be low for at least one
``core_clk`` cycle.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Meaning
   * - ``core_clk``, ``core_rst_n``
     - in
     - 1, 1
     - clock and synchronous reset, active low
   * - ``lookup_valid``, ``lookup_label``, ``lookup_hash``, ``lookup_tag``
     - in
     - 1, 20, 16, 8
     - as the top's lookup ports
   * - ``member_valid``
     - out
     - 1
     - a lane result is present
   * - ``member_neighbor``, ``member_algorithm``, ``member_index``
     - out
     - 6, 2, 10
     - neighbor and algorithm (the neighbor table address) and prefix-SID index
   * - ``member_port``, ``member_action``, ``member_tag``
     - out
     - 8, 2, 8
     - egress port, action, tag
   * - ``member_flags``
     - out
     - 8
     - the result flags known in the lane; bits 5 and 6 are always 0
   * - ``cfg_req_valid``
     - in
     - 1
     - a configuration command is present (one cycle)
   * - ``cfg_req_command``
     - in
     - 4
     - ``{write, raw, table[1:0]}``
   * - ``cfg_req_address``
     - in
     - 11
     - word address in the table
   * - ``cfg_req_data``
     - in
     - 64
     - word to write
   * - ``cfg_rsp_done``
     - out
     - 1
     - the command has finished (one cycle)
   * - ``cfg_rsp_data``
     - out
     - 64
     - read word, valid with ``cfg_rsp_done``
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, in, out
     - 1, 4, 4
     - four scan chains

The lane tables in ``cfg_req_command[1:0]`` are 0 range, 1 SID, 2 member and 3
status. ``write`` is bit 3 and ``raw`` bit 2; ``raw`` is ignored on a read, which returns
the stored word. The top sends a lane a new command
only after the lane has answered the previous one with ``cfg_rsp_done``. A lane
answers every command, write or read, with exactly one ``cfg_rsp_done`` pulse.
``member_*`` fields other than ``member_valid`` have no defined value in a cycle
in which ``member_valid`` is low. On a lane result with any flag but bit 2, only
``member_valid``, ``member_flags`` and ``member_tag`` are defined.
``cfg_rsp_done`` is high in the second cycle after a status command, in the
third after a range command, and in the second after the cycle in which a SID
or member command takes its bank.

Function
--------

A lookup passes through four tables.

1. Range select. The label is compared with every valid range entry. The
   lowest-numbered entry with ``base <= label <= limit`` wins and gives the
   algorithm and the index ``label - base + start``. No hit, or an index above
   1,023, gives *no range match*.
2. SID table. The entry at ``{algorithm, index}`` gives the member base, the
   slot count and the action. An entry with its valid bit clear gives *SID
   entry invalid*.
3. Member table. The slot is ``member_base + ((hash * count) >> 16)``, where
   ``count`` is the entry's slot count minus one, plus one (1 to 64). A slot
   above 4,095 gives *member invalid*. The slot gives the neighbor and the
   egress port. A slot whose valid bit is clear, or whose parity is wrong,
   gives *member invalid*.
4. Neighbor table, in the top. The entry at ``{neighbor, algorithm}`` gives the
   neighbor's block base and block size. An entry whose valid bit is clear
   gives *neighbor invalid*. For a swap, the outgoing label is
   ``block_base + index``, and an index not below the block size, or a sum
   above 0xFFFFF, gives *outside the block*.

A weight is expressed by the number of slots that a member fills. For example
a SID entry with member base 100 and slot count minus one 2 spreads flows over
slots 100, 101 and 102; a hash of 0xAAAB gives ``(0xAAAB * 3) >> 16 = 2``, so
slot 102.

Actions
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Code
     - Action
     - ``resultk_label``
     - Block check
   * - 0
     - swap
     - ``block_base + index``
     - yes
   * - 1
     - pop
     - 0
     - no
   * - 2
     - IPv4 explicit null
     - 0
     - no
   * - 3
     - IPv6 explicit null
     - 2
     - no

The neighbor entry's valid bit is checked for every action.

Result flags
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Bit
     - Flag
     - Set by
   * - 0
     - no range match
     - lane
   * - 1
     - SID entry invalid
     - lane
   * - 2
     - ECC corrected
     - lane
   * - 3
     - ECC uncorrectable
     - lane
   * - 4
     - member invalid or parity error
     - lane
   * - 5
     - neighbor invalid
     - top
   * - 6
     - index outside the neighbor's block
     - top
   * - 7
     - busy
     - lane or top

The checks are made in this order, and the first that fails sets its flag and
ends the lookup: range write race (busy), range match, SID bank taken by
configuration (busy), ECC uncorrectable, SID valid bit, slot above 4,095,
member bank taken (busy), member valid bit and parity, neighbor table taken
(busy), neighbor valid bit, block check. So at most one of the bits 0, 1, 3, 4,
5, 6 and 7 is set. Bit 2 is informational: a corrected single error sets it
and the lookup goes on with the corrected entry, so it can stand alone or
beside one later flag.

A result with any flag other than bit 2 is not forwardable: its label, port,
neighbor and action fields are 0. In a cycle in which ``resultk_valid`` is low,
every other result port of that pipe is 0.

Latency and throughput
~~~~~~~~~~~~~~~~~~~~~~

A lookup on the ports in cycle *n* (sampled at the end of that cycle) gives its
result on the result ports in cycle *n* + 11, exactly, whatever the outcome.
Each pipe takes a lookup in every cycle, with no stall, and results leave in
lookup order.

Tables
------

Range entries
~~~~~~~~~~~~~

Each lane has ``RANGE_ENTRIES`` entries in flip-flops, addressed from 0. The
word format, as written and read:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - base label
   * - 39:20
     - limit label
   * - 49:40
     - start index
   * - 51:50
     - algorithm
   * - 62:52
     - 0
   * - 63
     - valid

A write to an address at or above ``RANGE_ENTRIES`` is ignored, and a read
there returns 0. Ranges may overlap; the lowest entry wins. An entry with
``limit < base`` never hits. The host must keep ``limit - base + start`` at or
below 1,023; a label whose index would exceed it returns no range match.

SID table
~~~~~~~~~

4,096 entries, addressed ``{algorithm[1:0], index[9:0]}``, two to a 64-bit
word. Word address ``w = {algorithm, index[9:1]}`` (0 to 2,047), the even index
in bits 31:0 and the odd one in bits 63:32. The words interleave over eight
banks of 256 words: bank ``w[2:0]``, row ``w[10:3]``, so consecutive words lie
in different banks.

Each 32-bit entry:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - valid
   * - 2:1
     - action
   * - 14:3
     - member base (slot number)
   * - 20:15
     - slot count minus one
   * - 25:21
     - spare, stored and checked, not used
   * - 31:26
     - check bits

The check bits are a SEC-DED code over the 26 data bits ``d[25:0]``. Check
bits ``c[4:0]`` are Hamming bits and ``c[5]`` the overall parity. Place the
data bits in a 31-bit codeword at the positions 1 to 31 that are not powers of
two, in order (``d[0]`` at position 3, ``d[1]`` at 5, ``d[2]`` at 6, ``d[3]``
at 7, ``d[4]`` at 9, and so on up to ``d[25]`` at 31). ``c[i]`` is the XOR of the
data bits whose position has bit ``i`` set, for ``i`` = 0 to 4, and ``c[5]`` is
the XOR of all 26 data bits and ``c[4:0]``. On a read, the syndrome
``s[4:0]`` is ``c[4:0]`` XOR the bits computed from the read data, and the
parity ``p`` is the XOR of all 32 read bits:

.. list-table::
   :header-rows: 1

   * - ``s``
     - ``p``
     - Outcome
   * - 0
     - 0
     - no error
   * - any
     - 1
     - single error: corrected (the data bit at position ``s``, or a check bit,
       or ``c[5]`` when ``s`` = 0), *ECC corrected*
   * - not 0
     - 0
     - double error, *ECC uncorrectable*

Member table
~~~~~~~~~~~~

4,096 slots of 16 bits, four to a 64-bit word: slot ``s`` is in word
``s[11:2]``, bits ``16 * s[1:0] + 15`` down to ``16 * s[1:0]``. The words
interleave over four banks of 256 words: bank ``s[3:2]``, row ``s[11:4]``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 0
     - parity: the 16 bits of the slot have even parity
   * - 8:1
     - egress port
   * - 14:9
     - neighbor
   * - 15
     - valid

Neighbor table
~~~~~~~~~~~~~~

256 entries of 32 bits in each of four copies in the top, one beside each
lane, addressed ``{neighbor[5:0], algorithm[1:0]}``.

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 19:0
     - block base label
   * - 30:20
     - block size (0 to 2,047)
   * - 31
     - valid

Status registers
~~~~~~~~~~~~~~~~

Each lane has three 16-bit counters that stop at 0xFFFF, read as one word and
cleared by a core reset or by a data beat of a status write.

.. list-table::
   :header-rows: 1

   * - Bits
     - Counter
   * - 15:0
     - lookups whose SID entry had a corrected single error
   * - 31:16
     - lookups whose SID entry had an uncorrectable error
   * - 47:32
     - lookups flagged busy in the lane
   * - 63:48
     - ``RANGE_ENTRIES``, read only

A lookup is counted once, in the cycle in which its flag is decided.

Configuration packets
---------------------

The host sends packets on ``cfg_in``. A packet is one header beat and its data
beats; ``cfg_in_last`` marks its final beat.

Header beat:

.. list-table::
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - first word address
   * - 31:16
     - 0
   * - 39:32
     - words to read, minus one (reads only, ignored in a write)
   * - 51:40
     - 0
   * - 53:52
     - lane whose copy is read (reads only, ignored in a write)
   * - 55:54
     - 0
   * - 59:56
     - table: 0 range, 1 SID, 2 member, 3 neighbor, 4 status
   * - 63:60
     - operation: 1 write, 2 raw write, 3 read

Writes. Each data beat after the header is one whole word, written to the
first address and on upwards. Addresses are taken modulo the table's address
space: 64 for the range table, 2,048 for the SID table, 1,024 for the member
table and 256 for the neighbor table; the status table ignores the address. Every word
is written to all four copies: the four lanes' copies for range, SID, member
and status, and the four neighbor tables for the neighbor table. Writes are
whole words because the SRAMs have no bit mask, so a SID write always carries
an even and odd entry pair and a member write four slots.

- A *write* to the SID table computes both entries' check bits and ignores
  bits 31:26 and 63:58 of the beat. A *raw write* stores the beat as given, so
  that single and double errors can be planted.
- A *write* to the member table computes each slot's parity bit and ignores
  bits 0, 16, 32 and 48 of the beat; a *raw write* stores them as given.
- For the range, neighbor and status tables, a raw write is a write.
- Bits 63:32 of a neighbor beat are ignored on a write and read as 0.
- Each data beat of a status write, whatever its data, clears the counters in
  all four lanes; a header alone does nothing.

Reads. A read packet is its header alone, with ``cfg_in_last`` high. It reads
one more word than its header's *words to read, minus one* field, from the
first address upwards (modulo the address space, as for writes), of the named lane's copy
(or the neighbor table beside that lane). The answer on ``cfg_out`` is a
read-back packet: the request's header with the operation field set to 8, then
one beat for each word, with ``cfg_out_last`` on the final beat. A SID word is
read raw, check bits included, without correction. A status read returns the
status word at every address.

Other packets. A packet whose operation or table is not one of the above, or a
read whose header does not carry ``last``, is consumed through its last beat
and does nothing.

The engine takes one packet at a time and one word at a time. A word has been
written in all four copies before the next word of the packet, or the next
packet, is started, so a read that follows a write in a later packet sees it.
Read-back packets leave in request order. A read-back beat waits while
``cfg_out_ready`` is low. The engine goes on with later packets until the
four-beat read-back FIFO is full. While the read-back FIFO has room, a word
takes the engine at most 28 ``core_clk`` cycles.

Error beat. A read-back packet that a core reset cuts short is closed by one
beat of ``0xF000_0000_0000_0000`` with ``cfg_out_last`` high (see `Resets`_).
A SID or member word can hold the same value, so the host discards every
read-back in flight at a core reset.

Where requests meet
-------------------

Lookup and configuration on one bank
   The SID, member and neighbor SRAMs are single-port. A configuration access
   to a bank (read or write) takes a cycle only when no lookup needs that bank
   in that cycle. A lookup needs its SID bank only when it has a range match and
   is not flagged by the range write race, its member bank only when its SID
   entry is valid and not uncorrectable (a corrected entry goes on) and its
   slot is at most 4,095, and its neighbor table only when its member slot is good.
   A configuration access that has waited 16 cycles takes the bank in the next
   cycle regardless, and the one lookup that needed that bank in that cycle
   returns with the busy flag. Counting starts in the cycle in which the lane
   or neighbor table receives the command, so the access is made at the
   latest in its 17th cycle there. The receipt cycle itself is never used, so
   a free bank is taken at the earliest in the next cycle. No lookup is ever lost, and a busy lookup
   still leaves after exactly 11 cycles.
A write across the four copies
   Each copy decides its own slot, so the copies are written in different
   cycles. Between the first and last copy's write, a lookup on one pipe may
   see the new word while one on another pipe sees the old one. Within one
   copy, a lookup that reads a word in a cycle after the write sees the new
   word, and one that reads it earlier sees the old one.
Range write between compare and select
   A range entry is read twice, by the compare and, one cycle later, by the
   select. A lookup whose compare used the old entry and whose select would
   use the new one, and whose hit vector holds that entry, returns with the
   busy flag, even when the write leaves the entry unchanged. A lookup whose compare and select both saw the old entry, or
   both the new one, is resolved normally. A lookup that did not hit the
   written entry is resolved normally from its hit vector, which may name an
   entry other than the written one.
Read against write
   Configuration commands are taken one at a time, so a read never meets a
   write in the same copy. A read of a SID word that a lookup is reading in
   the same cycle cannot happen, because the bank serves one of them.
Reset in mid-packet
   See `Resets`_.

Resets
------

Both resets are asynchronous at the ports and active low. Each is passed
through a two-flop synchronizer into each clock domain; the logic behind uses
synchronous resets.

``core_rst_n`` resets the lanes (range valid bits, pipeline, configuration
agent, status counters), the translate stages and result registers, the
configuration engine and its broadcast stages, and both FIFOs. ``cfg_rst_n``
resets the ``cfg_clk`` port logic, both FIFOs and the engine's packet state.
Table contents survive either reset.

.. list-table::
   :header-rows: 1

   * - Event
     - Outcome
   * - ``core_rst_n`` low
     - In-flight lookups are dropped with no result. Lookups are dropped while
       the core logic is in reset. The range valid bits clear, so every lookup
       returns no range match until the host reloads the range table. A
       broadcast may have been cut between copies, so the host must reload
       every table after a core reset. Both FIFOs are emptied and the packet
       in flight is dropped.
   * - ``cfg_rst_n`` low
     - Both FIFOs are emptied and the packet in flight is dropped. A word
       broadcast that has already started is finished in every copy, because
       the broadcast stages and the lanes are reset only by ``core_rst_n``;
       the engine takes no new beat until every copy has answered it. Lookups
       go on.
   * - Either reset low
     - ``cfg_in_ready`` and ``cfg_out_valid`` are low from the third
       ``cfg_clk`` rising edge after the fall at the latest, and stay low until
       both domains have left reset.

Order of the two sides. Each domain first stops and then resets. The
``cfg_clk`` side stops (``cfg_in_ready`` and ``cfg_out_valid`` low, no FIFO
push or pop) after its two synchronizer stages, within 6 ns of the port, and
enters reset four ``cfg_clk`` cycles later. The core side stops (no FIFO push
or pop) after its two stages, within 2.9 ns, and enters reset eight
``core_clk`` cycles later, at least 9.4 ns after the port. So
``cfg_in_ready`` is already low when the engine and the FIFOs' core side
enter reset, and neither side resets a FIFO pointer while the other side can
still use it. On the way out, each side starts only when it has left reset and
sees, through a two-flop synchronizer, that the other side has left reset too.

Packets cut by a core reset. The ``cfg_clk`` side keeps one in-packet bit for
each direction, cleared only by ``cfg_rst_n``. If ``core_rst_n`` alone cuts an
input packet, the beats that the host still sends up to and including its
``last`` beat are accepted and discarded once ``cfg_in_ready`` is high again,
and the next beat is taken as a header. If it cuts a read-back packet after its
first beat has left, the first beat on ``cfg_out`` after the reset is the error
beat, with ``last``.

Timing at the ports, with the reset changed just after a rising edge of each
clock:

- The core logic's synchronous reset is active after the tenth ``core_clk``
  rising edge that follows the fall of ``core_rst_n``, so the pipeline is
  cleared at the eleventh: a result that would be on the ports after that edge
  is dropped.
- The first lookup resolved after ``core_rst_n`` rises is the one on the ports
  in the cycle that ends with the eleventh ``core_clk`` rising edge after the
  rise. Lookups before it are dropped.
- ``cfg_in_ready`` rises only after both domains have left reset, and within
  10 ``cfg_clk`` cycles of the later rise. A beat
  offered in the first cycle in which ``cfg_in_ready`` is high is accepted and
  processed.

Minimum length. Each reset must be held low for at least 16 ``cfg_clk``
cycles and at least 34 ``core_clk`` cycles (about 32 ns), with both clocks
running. That covers the
synchronizers, the core-side delay and the FIFO handshake in both clocks. A
shorter pulse is not supported. A reset may fall again at any time after it
has risen. These rules hold at the rated clock periods.

After a core reset the host must wait until ``cfg_in_ready`` is high, then
reload every table: range entries, SID table, member table and neighbor
tables. A read whose read-back packet had not started when a core reset cut it
gets no answer. A ``cfg_rst_n`` is taken to reset the host's side as well: the
host drops any beat it was offering and starts again with a header.
