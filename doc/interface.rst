Interface
=========

Hekla-AOB takes headers and data beats from the transaction layer on its west edge, sends requests and ownership requests to
the fabric stop on its east edge and takes the fabric stop's acknowledgments there, and passes the configuration ring through
its north edge. All channels except the ring and the acknowledgment use valid and ready.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 7 7 9 55

   * - Port
     - Dir
     - Width
     - Edge
     - Use
   * - ``clk``
     - in
     - 1
     - west
     - Clock, 800 MHz in the functional mode, 100 MHz in scan shift
   * - ``rst_n``
     - in
     - 1
     - west
     - Data-path reset, active low, asynchronous
   * - ``tl_hdr_valid``, ``tl_hdr_ready``
     - in, out
     - 1
     - west
     - Header channel, writes and atomics in arrival order
   * - ``tl_hdr_data``
     - in
     - 128
     - west
     - Header (section Transaction layer)
   * - ``tl_dat_valid``, ``tl_dat_ready``
     - in, out
     - 1
     - west
     - Data channel, independent of the header channel
   * - ``tl_dat_data``
     - in
     - 512
     - west
     - One 64-byte beat
   * - ``tl_dat_last``
     - in
     - 1
     - west
     - Last beat of a write, or an atomic's operand beat
   * - ``fab_req_valid``, ``fab_req_ready``
     - out, in
     - 1
     - east
     - Write beats and atomic operations
   * - ``fab_req_hdr``
     - out
     - 128
     - east
     - Request header, with the first beat of each request
   * - ``fab_req_data``, ``fab_req_be``, ``fab_req_last``
     - out
     - 512, 64, 1
     - east
     - Beat data, byte enables, last beat of the request
   * - ``fab_own_valid``, ``fab_own_ready``
     - out, in
     - 1
     - east
     - Line ownership request for an atomic
   * - ``fab_own_addr``, ``fab_own_id``
     - out
     - 42, 6
     - east
     - Line address (byte address bits 47:6), atomic queue slot
   * - ``fab_ack_valid``, ``fab_ack_id``
     - in
     - 1, 8
     - east
     - Global-observation acknowledgment of one write range, no ready
   * - ``cfg_in_valid``, ``cfg_in_sop``, ``cfg_in_data``
     - in
     - 1, 1, 32
     - north
     - Ring input, no back-pressure
   * - ``cfg_out_valid``, ``cfg_out_sop``, ``cfg_out_data``
     - out
     - 1, 1, 32
     - north
     - Ring output, one register stage after the input
   * - ``cfg_id``
     - in
     - 3
     - north
     - Root-port number, a static strap
   * - ``cfg_rst_n``
     - in
     - 1
     - north
     - Configuration reset, active low, asynchronous
   * - ``scan_en``
     - in
     - 1
     - south
     - Scan enable and test enable of every clock gate, 0 in the functional mode
   * - ``scan_in``, ``scan_out``
     - in, out
     - 16
     - south
     - Scan chains, stitched in the layout (``scan_out`` is driven low in the RTL)

Conventions
~~~~~~~~~~~

- Cycle n ends with a rising edge of ``clk``. A transfer in cycle n takes place when valid and ready are both high at that
  edge, and "after" and "before" refer to these cycles.
- Once a valid is high it stays high, with its payload stable, until the transfer. The only exception is reset, which drops
  the block's valid outputs at once.
- No valid output depends combinationally on its ready, and no ready output on its valid. The one combinational path from
  an input to a ready is from ``tl_hdr_data[1:0]`` to ``tl_hdr_ready`` (section Channel rules).
- Payload outputs are defined only while their valid is high. ``fab_req_hdr`` is defined only with the first beat of a
  request.
- Byte i of a beat is bits 8i+7 to 8i of the data and is enabled by bit i of the byte enables. Byte enables of a DW have bit 0
  for its lowest byte.

Transaction layer
-----------------

Header
~~~~~~

.. list-table:: ``tl_hdr_data``
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Meaning
   * - 1:0
     - op
     - 0 posted write (MWr), 1 FetchAdd, 2 Swap, 3 CAS
   * - 3:2
     - size
     - Atomics: 0 for 32 bits, 1 for 64 bits, 2 for 128 bits (CAS only). Writes: 0.
   * - 49:4
     - addr
     - Byte address bits 47:2 (DW address)
   * - 59:50
     - len
     - Writes: length in DW, 0 meaning 1024. Atomics: 0, ignored.
   * - 63:60
     - first_be
     - Byte enables of the first DW
   * - 67:64
     - last_be
     - Byte enables of the last DW, 0 for a one-DW write
   * - 70:68
     - tc
     - Traffic class
   * - 71
     - ns
     - No snoop
   * - 72
     - ro
     - Relaxed ordering, carried and never used to reorder
   * - 73
     - ep
     - Poisoned
   * - 89:74
     - rid
     - Requester ID of an atomic (dropped for writes)
   * - 99:90
     - tag
     - 10-bit tag of an atomic (dropped for writes)
   * - 127:100
     - reserved
     - 0

We use the following terms for a header with byte address A = {addr, 2'b00}:

- The page number is p = A[47:12], the line is A[11:6] and the line address is A[47:6].
- The page tag is p[11:0] ^ p[23:12] ^ p[35:24].
- A write's length L is len, or 1024 when len is 0. It covers the DWs addr to addr + L - 1.
- A write's start line is A[11:6] and its end line is the line of A + 4L - 1, taken without a page limit. It carries
  end - start + 1 beats (1 to 65), and beat k carries line start + k, with byte i of the beat being byte i of that line.
- A write crosses its page when A[11:0] + 4L > 4096. For the order checks its line span ends at line 63.
- In a write, the first DW takes first_be, the last DW takes last_be when L > 1, and every other DW is enabled in full. A
  one-DW write ignores last_be.
- An atomic's operand size N is 32, 64 or 128 bits from size. FetchAdd and Swap carry their operand in bits N-1:0 of the
  operand beat. CAS carries its compare value in bits N-1:0 and its swap value in bits 2N-1:N. Other bits are ignored. An
  atomic touches one line, the line of its address.

Header errors
~~~~~~~~~~~~~

A header has an error when any of these holds:

- a reserved bit is 1,
- a write has size other than 0,
- an atomic has size 3, or a FetchAdd or Swap has size 2,
- an atomic is not naturally aligned to its operand size.

The block then sets ``STATUS.hdr_err``, counts the header in ``HDR_ERR_COUNT``, sets hdr_err in its ``fab_req_hdr`` and
otherwise handles the request as its op says. The fabric stop answers the error. An atomic's len, first_be and last_be do not
change its handling and are carried to ``fab_req_hdr`` as received.

The block frames beats by the beat count from the header. A beat on which ``tl_dat_last`` differs from that count (1 on the
last beat of a write and on an atomic's operand beat, 0 otherwise) sets ``STATUS.hdr_err`` and is otherwise taken as framed
by the header. It is not counted in ``HDR_ERR_COUNT`` and does not change the request's ``fab_req_hdr``.

Channel rules
~~~~~~~~~~~~~

- ``tl_hdr`` and ``tl_dat`` are independent. The transaction layer presents a write's first beat, or an atomic's operand beat,
  no earlier than the cycle after that header's transfer. Beats come in header order.
- Headers may run ahead of data. The block holds at least 8 accepted headers whose beats have not all arrived.
- The transaction layer keeps at most 64 atomics outstanding, counted from the header transfer to the return of the atomic's
  completion, which it sees on its own transmit side.
- ``tl_hdr_ready`` may be low only for these conditions:

  - ``rst_n`` is low, or the block is still leaving reset (section Resets),
  - 8 accepted headers await data,
  - no range entry is free (for any header),
  - the presented header is an atomic and the atomic queue is full or the 128x64 is busy with other atomics (O6). An
    atomic header that meets no other holding condition is taken by its fourth cycle on offer.

  A full atomic queue never holds a write, so ``tl_hdr_ready`` may depend combinationally on ``tl_hdr_data[1:0]``, but
  never on ``tl_hdr_valid``. For a write header it is high at the latest one cycle after every holding condition has
  ended. An entry freed by an acknowledgment counts as free from the cycle after the acknowledgment.
- ``tl_dat_ready`` is low while ``rst_n`` is low and while the data ring has no free slot. It may also be low in single
  cycles in which a beat's write has to wait for a buffer access (the chapter Pipeline lists them), and each such cycle
  counts against the throughput measure.

Fabric stop
-----------

Requests
~~~~~~~~

``fab_req`` carries one request at a time. A write is its beats in line order, sent consecutively with ``fab_req_last`` on
the last beat. Valid may drop between beats, but no other request comes between them. An atomic operation is one beat with
``fab_req_last`` at 1.

.. list-table:: ``fab_req_hdr``
   :header-rows: 1
   :widths: 12 14 74

   * - Bits
     - Field
     - Contents
   * - 1:0
     - op
     - As received
   * - 3:2
     - size
     - As received
   * - 49:4
     - addr
     - DW address as received (a truncated write keeps its start)
   * - 59:50
     - len
     - As received, or the truncated length of a page-crossing write
   * - 63:60
     - first_be
     - As received
   * - 67:64
     - last_be
     - As received, or the truncated value of a page-crossing write
   * - 70:68, 71, 72, 73
     - tc, ns, ro, ep
     - As received
   * - 89:74
     - rid
     - Atomics as received, 0 for writes
   * - 99:90
     - tag
     - Atomics as received, 0 for writes
   * - 100
     - page_err
     - The write crossed its page and was truncated
   * - 101
     - hdr_err
     - The header had an error
   * - 109:102
     - id
     - Range entry of a write, or atomic queue slot of an atomic
   * - 119:110
     - seq
     - Write sequence number
   * - 122:120
     - port
     - ``cfg_id``
   * - 127:123
     - 0
     -

The write sequence number counts accepted writes only, modulo 1024, starting at 0 after ``rst_n``. A write carries its own
number and an atomic carries the number that the next write will get, so the fabric stop can tell a missing write from an
atomic that has not been sent. Atomic queue slots are taken in ring order, so an atomic's slot is the number of atomics
accepted since ``rst_n``, modulo 64. A write's id is a free range entry, and an entry freed by an
acknowledgment is not allocated before the next cycle. The testbench checks only that the id is not in use. An entry is
in use from its header transfer to its acknowledgment.

Write beats
~~~~~~~~~~~

``fab_req_data`` carries the beat as received on ``tl_dat``. ``fab_req_be`` enables the bytes that the write covers in that
line, from the DW span and the byte enables, and is 0 elsewhere.

A page-crossing write is sent for lines start to 63 only. Its beats for later lines are accepted on ``tl_dat`` and dropped.
Its header has page_err set, len equal to 1024 - A[11:2] (the DWs up to the page end), and last_be equal to 4'hF, or 0 when
that length is 1. It also sets ``STATUS.page_err`` and counts in ``PAGE_ERR_COUNT``.

Atomic operations
~~~~~~~~~~~~~~~~~

``fab_req_data[255:0]`` carries bits 255:0 of the operand beat as received, and bits 511:256 are 0. ``fab_req_be`` enables
the low N/8 bytes for FetchAdd and Swap and the low 2N/8 bytes for CAS. For an atomic whose header error leaves N undefined
(size 3, or a FetchAdd or Swap of 128 bits) ``fab_req_be`` is not specified.

Ownership requests
~~~~~~~~~~~~~~~~~~

Every atomic makes one ownership request on ``fab_own`` before its operation is sent, with ``fab_own_addr`` the atomic's line
address and ``fab_own_id`` its slot. The request comes early for a disjoint atomic (O5) and waits for an overlapping one
(O2, O5). With ``CTRL.own_enable`` at 0 an atomic requests ownership only when no write that arrived before it is
unacknowledged. Ownership is a prefetch that the fabric stop may take back (integration notes).

Acknowledgments
~~~~~~~~~~~~~~~

The fabric stop sends one acknowledgment for each sent write, with ``fab_ack_id`` the id from its ``fab_req_hdr``, no earlier
than the cycle after the transfer of its last beat. At most one acknowledgment arrives per cycle. An acknowledgment for an
entry that is not waiting for one (free, not yet completely sent, or an id of ``RANGE_ENTRIES`` or more) is stray. It is
ignored, sets ``STATUS.stray_ack`` and counts in ``STRAY_ACK_COUNT``. A second acknowledgment that arrives after the entry
was reallocated and sent again cannot be told from a real one.

Ordering outcomes
-----------------

A request arrives before another when its header transfer is earlier. A write is started at the transfer of its first beat
and sent at the transfer of its last beat. Two writes overlap when their tags are equal and their line spans share a line,
and a write overlaps an atomic when their tags are equal and the write's span holds the atomic's line. Writes to one page
always have equal tags, and writes to different pages with equal tags (aliases) are treated as overlapping.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - Rule
     - Outcome
   * - O1
     - Overlapping writes leave on ``fab_req`` in arrival order, the later one starting after the earlier one is sent. Writes
       that do not overlap may leave in any order.
   * - O2
     - An atomic is sent only after every write that arrived before it has been acknowledged in an earlier cycle.
   * - O3
     - Atomics are sent in arrival order and request ownership in arrival order. An atomic is sent only after the transfer of
       its own ownership request.
   * - O4
     - A write that arrived after an atomic may leave, and be acknowledged, before the atomic is sent. The order between an
       atomic and later writes is free.
   * - O5
     - When an atomic's header transfer is in cycle 0, the atomic queue holds no other atomic, ``CTRL.own_enable`` is 1 from
       cycle -3 to cycle 2 and every write that arrived before it and overlaps it was acknowledged in cycle 0 or earlier,
       ``fab_own_valid`` is high for it in cycle 6 at the latest.
       An atomic that overlaps an earlier unacknowledged write does not request ownership until every such write has been
       acknowledged.
   * - O6
     - Back-to-back atomics, each with its operand beat, are taken on ``tl_hdr`` at one every four cycles or faster, and with
       no writes pending and the fabric always ready they are sent at one every four cycles or faster once the queue holds
       a backlog. The queue holds 64. In a burst at one header per cycle ``tl_hdr_ready`` may be low for an atomic while
       the 128x64 is busy.
   * - O7
     - The completion OR is qualified by a completion-valid bit (specification, section Completion condition). At the ports this keeps O2
       for an atomic sent right after another, as in the order A1, W, A2 with W acknowledged late.
   * - O8
     - At every cycle, the beats already sent of writes that arrived after the oldest write not yet started total at most
       ``CTRL.pass_limit``. A write passes only as a whole, so a younger write is started only when its beats fit within the
       limit. With ``CTRL.ooo_enable`` at 0, or a limit of 0, writes leave in arrival order.
   * - O9
     - No beat leaves on ``fab_req`` before it has been accepted on ``tl_dat``. A write may be started while its later beats
       are still arriving.
   * - O10
     - After ``rst_n`` no request or ownership request from before the reset appears on ``fab_req`` or ``fab_own``. After
       ``cfg_rst_n`` no ring word that the stop held when the reset was asserted appears on ``cfg_out``.

A write accepted in one cycle is in the order check from the next cycle. A header and its beats are never needed in the same
cycle, because beats follow their header.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Writes to the same line
     - O1. Their beats leave in arrival order, and the fabric stop applies them in that order, so each byte ends with the
       data of the last write that enabled it.
   * - Writes to different lines or pages
     - Order on ``fab_req`` is free within O8. The fabric stop makes them visible in write sequence order.
   * - Hash aliases
     - Treated as overlapping writes (O1). An atomic whose line lies in an alias write's span waits as for a real overlap
       (O5), and is never let through early.
   * - An atomic and an earlier overlapping write
     - Ownership is requested only after that write is acknowledged, and the atomic is sent only after every earlier write is
       acknowledged (O2, O5).
   * - An atomic and an earlier disjoint write
     - Ownership is requested early (O5). The send still waits for the write's acknowledgment (O2).
   * - An atomic and a later write to its line
     - Free (O4). The fabric stop may see either first.
   * - Two atomics on one line
     - Arrival order for ownership and for the send (O3).
   * - An atomic send and a write on ``fab_req``
     - One request at a time, so the atomic waits for the write's last beat. When both are ready at a request boundary, which
       goes first is free.
   * - An acknowledgment freeing entry e in the cycle of a header transfer
     - The header does not get e. It gets another free entry, or, if e was the last one, ``tl_hdr_ready`` was low. Entry e can
       be allocated from the next cycle on.
   * - An acknowledgment in the cycle of its range's last beat, or for a free entry
     - Stray (section Acknowledgments). The entry keeps waiting for its real acknowledgment.
   * - Ingress write and drain read in one bank group
     - Never in the same cycle. The drain passes within O1 and O8, or one side waits a cycle, which counts against the
       throughput measure.
   * - Ingress and drain on the header store
     - They use alternate cycles, and ``tl_hdr_ready`` is never lowered for the header store.
   * - A page-crossing write
     - Sent truncated at the page end with page_err (section Write beats). For the order checks it covers lines start to 63.
   * - An event in cycle e and a clear of the same ``STATUS`` bit whose word 1 arrives in cycle e + 2
     - The bit stays set.
   * - A counter at its maximum
     - The 16-bit counters stay at 0xFFFF. The 32-bit counters wrap.
   * - Forwarding and answering on the ring
     - A request to this stop is answered in place of itself, in the same register stage, so forwarding and answering never
       compete and no word is delayed.
   * - Reset and a transfer
     - No transfer takes place at an edge at which the reset of its domain is low (section Resets). A transfer cut short by
       ``rst_n`` is discarded on both sides.

Configuration ring
------------------

The ring carries packets of two words. A stop passes every word to ``cfg_out`` one cycle after it arrives on ``cfg_in``,
``cfg_out_valid`` following ``cfg_in_valid``, and answers a request addressed to it in place. There is no back-pressure.

.. list-table:: Word 0 (``cfg_in_sop`` = 1)
   :header-rows: 1
   :widths: 12 18 70

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - port
     - Target port
   * - 3
     - broadcast
     - Write to every port (writes only)
   * - 4
     - write
     - 1 write, 0 read
   * - 5
     - response
     - 0 in a request, set by the stop that answers
   * - 7:6
     - reserved
     - Forwarded as received
   * - 15:8
     - address
     - Register address (word index)
   * - 31:16
     - reserved
     - Forwarded as received

Word 1 is the next valid word, with ``cfg_in_sop`` at 0. It carries the write data, and its contents are ignored for a read.
Idle cycles may come between the two words.

- A word 0 with response at 0 whose port equals ``cfg_id``, or a broadcast write, is answered. Word 0 goes out with
  response set and its other bits unchanged. For a read, word 1 is replaced by the value that the register holds at the
  edge that receives word 1. For a write, the register takes word 1 at that edge and word 1 is forwarded unchanged.
- A word 0 with response at 1 is forwarded unchanged and is not answered, except that a broadcast write is taken by every
  stop it passes.
- The broadcast bit of a read is ignored, and the read is handled by its port field.
- Any other word is forwarded unchanged, including a word 0 for another port, its word 1, and a word with sop at 0 that no word
  0 precedes (a packet cut by reset).
- A word with sop at 1 always starts a new packet.
- Unknown register addresses read 0 and ignore writes. Writes to read-only registers and to bits marked 0 are ignored.
- A register write takes effect in the data path within 3 cycles of the edge that receives word 1, except a change of
  own_enable, which applies from the next head load (section Registers).

Registers
~~~~~~~~~

All registers are 32 bits. Bits not listed read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 9 13 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x00
     - ID
     - RO
     - none
     - [7:0] design code 0xA0, [10:8] ``cfg_id``, [19:11] ``RANGE_ENTRIES``
   * - 0x01
     - CTRL
     - RW
     - 0x0000_4003
     - [0] own_enable, [1] ooo_enable, [14:8] pass_limit in beats
   * - 0x02
     - STATUS
     - RW1C
     - 0
     - [0] page_err, [1] stray_ack, [2] hdr_err, sticky until written with 1
   * - 0x03
     - PAGE_ERR_COUNT
     - RO
     - 0
     - [15:0] page-crossing writes, saturating
   * - 0x04
     - STRAY_ACK_COUNT
     - RO
     - 0
     - [15:0] stray acknowledgments, saturating
   * - 0x05
     - HDR_ERR_COUNT
     - RO
     - 0
     - [15:0] headers with an error, saturating
   * - 0x06
     - WRITE_COUNT
     - RO
     - 0
     - [31:0] writes accepted, wrapping
   * - 0x07
     - ATOMIC_COUNT
     - RO
     - 0
     - [31:0] atomics accepted, wrapping
   * - 0x08
     - OCCUPANCY
     - RO
     - none
     - [8:0] range entries in use, [22:16] atomics queued

With ``RANGE_ENTRIES`` at 128 and ``cfg_id`` at 5, ID reads 0x0004_05A0.

- own_enable at 1 lets a disjoint atomic request ownership early. At 0 an atomic requests ownership only when no earlier
  write is unacknowledged. A change of own_enable applies from the next head load. An atomic already at the head keeps the
  setting that it was loaded with.
- ooo_enable at 1 lets the drain pass by bank group within O8. At 0 the drain sends strictly oldest first.
- pass_limit is the limit of O8, 64 after reset. At 0 no write passes. A change applies to writes started after it takes
  effect.
- An atomic is queued from its header transfer to the transfer of its operation. OCCUPANCY shows the counts of the data path
  up to two cycles late, so the testbench checks it only while traffic is at rest.
- Counters and STATUS bits count events of the data path while ``cfg_rst_n`` is high. Events during a configuration reset
  are lost.
- An event whose transfer is in cycle e is in its counter and STATUS bit from cycle e + 3. A read whose word 1 arrives in
  cycle e + 3 or later shows it, and a STATUS clear whose word 1 arrives in cycle e + 2 or earlier leaves the bit set. This
  holds for page errors, header errors, framing errors, stray acknowledgments and the write and atomic counts.

Revision B0
~~~~~~~~~~~

B0 adds the anti-starvation rule (specification, section B0 anti-starvation rule) and changes two register fields.

- ID bits 7:0 read 0xB0, so with ``RANGE_ENTRIES`` at 128 and ``cfg_id`` at 5 ID reads 0x0004_05B0.
- STATUS bit 3 is starve, sticky like the other STATUS bits and cleared by writing 1. It is set at the end of every cycle in
  which the rule is active, that is once an atomic has been held at the head for 512 cycles, until it issues.

At the ports B0 adds one rule to O1 to O10, which hold unchanged. O11: while the rule is active, a write is started on
``fab_req`` only if it is the oldest write not yet started. Because the drain never passes in either revision, O11 leaves
the order and cycles at ``tl_*`` and ``fab_*`` equal to A0's.

Resets
------

Each reset is asynchronous at its pin and must be held low for at least the minimum length given in the specification,
section Resets.

``rst_n`` falling drops ``tl_hdr_ready``, ``tl_dat_ready``, ``fab_req_valid`` and ``fab_own_valid`` at once, and no transfer
on ``tl_hdr``, ``tl_dat``, ``fab_req`` or ``fab_own`` takes place at an edge at which ``rst_n`` is low. The fabric stop sends no
acknowledgment while it is low (integration notes). The ready outputs stay low up to the third rising edge after ``rst_n`` rises and may be high from
that edge on, and ``tl_hdr_ready`` is high one cycle later. A transfer offered in the first cycle in which ready is high is
accepted. After the reset the write sequence number and the slot count start again from 0 and every range entry is free.
The ring, the registers and the counters are not affected, and the counters count only transfers that take place at the
ports, so a header on offer while ``rst_n`` falls is not counted.

``cfg_rst_n`` falling drops ``cfg_out_valid`` at once, so the word being sent is lost. Every word received at an edge at which
``cfg_rst_n`` is low, and at the first two edges after it rises, is dropped. Words received from the third edge on are
forwarded, and words are forwarded unchanged until the first start of packet. CTRL takes its reset value at the third edge
after ``cfg_rst_n`` falls and the data path follows within 3 cycles. The data path is not otherwise affected.

Throughput measure
------------------

The testbench measures throughput for each direction over the whole run, counting the cycles in which a beat could move and
those in which one did.

- Ingress. A cycle could move a beat when the transaction layer has a beat whose header it presented on ``tl_hdr`` in an
  earlier cycle, whether that header has been accepted or not. It did on a ``tl_dat`` transfer. Header back-pressure
  therefore counts against the measure. Atomic operand beats count like write beats.
- Egress. A cycle could move a beat when ``fab_req_ready`` is high and some accepted write has a beat that was accepted on
  ``tl_dat`` at least 4 cycles earlier and is still to be sent. Beats dropped from a page-crossing write never count. Cycles
  in which ``fab_req_valid`` is high with an atomic operation are left out. A cycle did move a beat on the transfer of a
  write beat on ``fab_req``.

The figure is floor(1000 x did / could) of the direction with the lower value. The workload run prints
``FIGURE beats_per_kcycle N`` and must reach 1000. The atomic-mix run prints ``FIGURE atomic_mix_beats_per_kcycle N``. An
atomic costs at most one further cycle in each direction, so with b write beats for each atomic in the run that figure is at
least floor(1000 b / (b + 1)). For 4-beat writes with one atomic in five requests (b = 16) that is 941.

To make the measure reachable the block presents a beat accepted on ``tl_dat`` in cycle t on ``fab_req`` in cycle t + 4 at
the latest, when nothing is ahead of it and the fabric is ready.
