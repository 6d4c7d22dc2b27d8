Protocol models
===============

The ordering rules of Hekla-AOB are checked with two Murphi models before the
order check, range table and drain RTL is written. The message model has the
transaction layer, the ordering buffer and the fabric stop exchanging headers,
beats, requests, ownership requests, acknowledgments and completions. The
pipeline model has one ordering buffer cycle by cycle, with its tables and
registers. Both are checked with rumur (Debian package ``rumur``, version
2025.02.02), whose generated C is compiled with ``cc -std=c11 -O2 -mcx16`` and
run with two threads. ``make model`` builds and runs every configuration. It
is not part of CI.

Each model has switches (constants) that remove one of the rules in the
Hekla-AOB specification, section Ordering. ``make model`` builds these
variants from the model file, runs them as expected failures, and fails if a
variant passes, if it fails for another reason, or if any run takes more than
five minutes. A switch edit that changes nothing also fails the target.

Message model
-------------

``model/murphi/aob_messages.m`` has one transaction layer, ordering buffer
and fabric stop per root port, and a memory of two lines that all ports
share. Every handshake in the table below is a message. A receiver looks at
its own state when a message arrives, and a message that it does not expect
is an error.

=================================  ================================  =========================================================
Message                            From, to                          Error when it arrives
=================================  ================================  =========================================================
header (``tl_hdr``)                transaction layer, buffer         out of arrival order
beat (``tl_dat``)                  transaction layer, buffer         not for the oldest header still short of beats, or the
                                                                     last mark on the wrong beat
write beat (``fab_req``)           buffer, fabric stop               header while a write is open, beat with no open write or
                                                                     for another entry, overlapping write ahead of an older one
atomic operation (``fab_req``)     buffer, fabric stop               no ownership handshake for its slot, an earlier write not
                                                                     observed, an earlier atomic not yet sent
ownership request (``fab_own``)    buffer, fabric stop               slot already held, out of arrival order
acknowledgment (``fab_ack``)       fabric stop, buffer               entry not waiting for one
completion                         fabric stop, transaction layer    no atomic outstanding for it
downstream posted write            switch, transaction layer         none, it only blocks completions
=================================  ================================  =========================================================

The transaction layer offers any mix of writes (one or both lines, one beat
per line) and atomics (one line), holds an atomic credit per queue slot, and
never presents an atomic ahead of a queued posted write. A switch below the
port can put one downstream posted write ahead of the completions, and it
takes that write only when no upstream write of its own waits for
``tl_hdr``. This is the coupling behind the PCIe rule that posted writes must
pass stalled non-posted requests.

The ordering buffer allocates the lowest free range entry and atomic slots in
ring order. The drain may start any range that has a beat in, except that it
never passes an older unsent range that overlaps it. Atomics request
ownership in arrival order, a disjoint one at once and an overlapping one
when the earlier overlapping writes have been acknowledged. An atomic is sent
when it is owned, its operand is in, no earlier atomic is queued and every
earlier write has been acknowledged.

The fabric stop makes a complete write visible once every earlier write of
its port is, takes the write's lines from any prefetch, updates memory and
acknowledges it in the same step. It prefetches the line of a granted atomic
when no stop holds it, and gives it up to any write or atomic of another
port. It reserves a completion slot when it accepts ``fab_own`` and then
takes the atomic operation at once. The operation is performed in the order
taken, the line is reacquired, and the completion waits in the reserved
slot until the downstream path is free.

The model is run in two sizes, because two ports at the depth that the
credit case needs do not finish in five minutes.

===========================  =======  ========  ========  ==========  =====  ===========
Run                          Ports    Entries   Slots     Requests    Lines  Completion
                                                          per port           slots
===========================  =======  ========  ========  ==========  =====  ===========
``messages_two_ports``       2        2         2         2           2      1
``messages_one_port``        1        2         2         5           2      1
===========================  =======  ========  ========  ==========  =====  ===========

Ports and lines are scalarsets, so symmetric states are stored once.

Pipeline model
--------------

``model/murphi/aob_pipeline.m`` is one ordering buffer, one rule per clock
cycle. The rule's parameters are the inputs of that cycle: a new header (none,
a write of one or two adjacent lines, or an atomic), ``tl_dat_valid``,
``fab_req_ready``, ``fab_own_ready`` and an acknowledgment. Every register is
computed from the values of the previous cycle. The model contains:

- the range table (three entries) with state, first ring slot, beat counts
  and the two sticky flags "earlier than the head" and "earlier than the
  oldest incomplete atomic", set from the arrival order whenever that atomic
  changes
- the atomic queue (two slots) with line, operand and ownership state, the
  next-head and head registers, and the ``fab_own`` output register
- the hit and OR at the head and the issue-or-hold decision, closed in one
  cycle
- the completion OR in two register stages and the completion-valid bit
- the data ring (six slots, two bank groups by slot parity), the beat
  register that writes it one cycle after the ``tl_dat`` handshake, and the
  drain with its window, collision rule and pass counter
- the ``fab_req`` output register, and a fabric stop that checks what it
  receives, makes writes visible in arrival order of writes, and reserves
  ``STOP_SPACE`` beats of ordering space

An atomic takes these steps after its header handshake in cycle 0: next head
at the end of cycle 1, head at the end of cycle 2, decision in cycle 3,
``fab_own_valid`` in cycle 4. The only stalls are the ones in the
specification: a full table or queue (``tl_hdr_ready``), a full ring slot
(``tl_dat_ready``), a bank-group collision, a full output register, a hit at
the head, and the completion condition.

With ``ANTI_STARVATION`` set the model is revision B0. A wait count grows in
each cycle in which the head is held and clears when the head issues or the
head is empty, as in the specification, section B0 anti-starvation rule.
While it stands at ``STARVE_WAIT`` (2 in the model, 512 in the RTL) the
drain's pass enable is off, and starting any range other than the oldest
pending one is an error. The model's drain can pass, unlike the RTL's, so B0
is checked with passing reachable.

Four headers are offered (at most two atomics), with ``PASS_LIMIT`` and
``STOP_SPACE`` both at two beats. When every request has finished, the model
restarts from reset.

Properties
----------

=====================  ==============================================================  ==========================
Property               Check                                                           Model
=====================  ==============================================================  ==========================
ownership              no line prefetched by two stops                                 message
ownership              an atomic operation only after its ``fab_own`` handshake        both
data                   per port, a line ends with the last write in arrival order      message
                       that covers it, and writes to a line are applied in that order
data                   atomics to a line applied in arrival order, each after every    message
                       earlier write of its port
data                   every beat read from the ring is the beat expected by its       pipeline
                       range, and no slot is read before it is written
O1                     no write starts on ``fab_req`` ahead of an older overlapping    both
                       write
O2                     no atomic on ``fab_req`` before every earlier write is          both
                       acknowledged
O3                     atomics sent, and ownership requested, in arrival order         both
O11 (B0)               while the anti-starvation rule is active, only the oldest       pipeline
                       pending range starts
deadlock               message model: only the finished state has no rule to fire.     both
                       Pipeline model: no state that every input leaves unchanged
=====================  ==============================================================  ==========================

The message model's state graph has no cycles, because every rule but
``idle`` advances a request or takes a prefetch that only a later advancing
step can remove. So "no stuck state" means that every reachable state can
finish all its requests. The pipeline model only finds total hangs, and a
livelock through several states would pass it.

Cover properties make each run fail if the case it is there for is never
reached: crossed ownership with writes waiting on both lines, a write
observed ahead of an earlier atomic (O4), a completion held behind a
downstream write, the oldest atomic ready while the completion OR is stale,
passing up to the limit, a full ordering space at the stop, and in B0 the
rule active while the oldest pending range collides with ingress (met
trivially in A0).

Results
-------

Runs of ``make model`` on the development machine, two threads each. The
expected failures stop at their first error, and with two threads the count
at which they stop varies between runs (``messages_own_hold`` stopped once
at 390,992 states in 9 s and once at 4,430,006 states in 103 s).

===============================  ==================================================  ===========  ========
Run                              Result                                              States       Time (s)
===============================  ==================================================  ===========  ========
``messages_two_ports``           pass                                                4,695,783    131
``messages_one_port``            pass                                                3,192,162    58
``messages_own_hold``            deadlock (C1), as expected                          390,992      9
``messages_no_credit``           deadlock (C3), as expected                          513,028      7
``messages_shared_sequence``     deadlock, as expected                               1,127,020    18
``pipeline``                     pass                                                2,313,178    121
``pipeline_no_complete_valid``   atomic sent before an earlier write was             628,818      23
                                 acknowledged (C2), as expected
``pipeline_no_pass_limit``       deadlock (C4), as expected                          653,754      23
``pipeline_b0``                  pass                                                2,862,733    119
``pipeline_b0_no_gate``          younger range started while the anti-starvation     304,106      7
                                 rule is active, as expected
===============================  ==================================================  ===========  ========

The two B0 runs were added later. The table's other rows are from the first
run of the target. In the run that added the B0 runs the A0 configurations
gave the same results (``pipeline`` 2,313,178 states, 92 s), and the whole
target took about 9 minutes. In ``pipeline_b0`` the cover for the rule
acting on a collision was hit 1,098 times. ``pipeline_b0_no_gate`` keeps the
count and drops the gate, which the rule's check must catch.

The whole target took 8 minutes 49 seconds including rumur and the C
compiler. We also ran the pipeline model once by hand with ``OWN_ENABLE``
false (CTRL.own_enable = 0). It passed every property in 1,945,126 states
and 98 s, but its cover for a stale completion OR was never hit, because an
atomic is then owned only after every earlier write is acknowledged. That
run is not part of the target.

Counterexamples
---------------

Each trace below becomes a testbench case. Lines are named X, Y and Z, and
writes and atomics are numbered by arrival.

C1, ownership held until the operation arrives (``messages_own_hold``)
  Port 0 receives W0 to Y, then A1 to X. Port 1 receives W0 to X, then A1
  to Y. Both atomics are disjoint from their own port's write, so both
  request ownership at once, and each fabric stop prefetches the atomic's
  line. Each write then needs the line that the other port's stop holds,
  and each atomic waits for its own port's write to be acknowledged. No rule
  is enabled. With the revocable rule the write takes the line and the
  atomic's stop takes it back when the operation arrives. The bench case
  runs two ports against one fabric model with per-line ownership, holds
  both writes' acknowledgments until both ownership requests have been
  accepted, and checks that both ports finish.

C3, no atomic credit (``messages_no_credit``)
  One port receives A0 and A1 to Y, W2 and W3 to X, and the switch has W4
  (X and Y) waiting behind them. A0 is performed and its completion sits
  behind a downstream posted write. A1 is on ``fab_req``, and the fabric
  stop, with its one completion slot in use, does not take it. W2 and W3
  cannot leave behind A1 and hold both range entries, so W4 waits on
  ``tl_hdr``, and the switch never takes the downstream write. With the
  credit rule the stop refuses ``fab_own`` for A1 instead, ``fab_req`` stays
  free, W2 and W3 are acknowledged and W4 moves. The bench case holds
  ``fab_own_ready`` low for a long time while writes stream in, and checks
  that writes keep leaving and being acknowledged, that no atomic is
  presented on ``fab_req`` without its ``fab_own`` handshake, and that the
  fabric model's ready for an atomic operation is high in the cycle that the
  operation is presented.

Shared arrival sequence at the fabric stop (``messages_shared_sequence``)
  This case is new. One port receives A0 and A1 to Y, W2 and W3 to X and Y,
  then W4 to X. A0 is performed and its completion waits behind a
  downstream posted write, so the stop's only completion slot is used and it
  does not accept ``fab_own`` for A1. W2 and W3 reach the stop, which orders
  writes by the arrival sequence number and so waits for number 1. That
  number belongs to A1, which the stop cannot tell apart from a write not
  yet sent. W2 and W3 are never acknowledged, the table is full, W4 waits on
  ``tl_hdr`` and the downstream write is never taken. The real model passes
  because its stop waits only for earlier writes. The bench case is the same
  sequence with a fabric model that orders by the sequence the
  specification settles on.

C2, completion OR stale after an atomic completes (``pipeline_no_complete_valid``)
  Arrival order W0 to Y, A1 to X, W2 to X, A3 to Y. W0 is sent and
  acknowledged, so A3 is disjoint and is owned early. A1 is sent on
  ``fab_req`` in cycle 9. A3 becomes the oldest incomplete atomic and W2's
  flag is set at that edge, but in cycle 10 the second OR stage still holds
  A1's zero. W2's beat leaves in cycle 10 and A3 is loaded into the output
  register behind it. A3 handshakes in cycle 11, before W2's
  acknowledgment. With the completion-valid bit A3 waits until the OR has
  seen W2's flag. The bench case repeats this with ``fab_req_ready`` high,
  W2's acknowledgment held back for 20 cycles, and the gap between A1's
  handshake and A3's operand beat swept from 0 to 4 cycles. It checks that
  A3 appears on ``fab_req`` only after W2's ``fab_ack``.

C4, unbounded passing of the oldest range (``pipeline_no_pass_limit``)
  W0 covers X and Y (ring slots 0 and 1), W1 covers X (slot 2), W2 covers
  Y and Z (slots 3 and 4). W0 leaves. In cycle 6 ingress writes slot 4, in
  the same bank group as W1's slot 2, so W2 passes W1 (two beats, the
  limit). W0 is acknowledged and W3, covering Y and Z, arrives in slots 5
  and 0. In cycle 11 ingress writes slot 0 and W1 collides again, so W3
  passes it as well. The fabric stop holds W2's two beats behind W1, which
  fills its ordering space, so it lowers ``fab_req_ready`` with W3's first
  beat presented, and W1 can never leave. With the limit W3 may not pass and
  W1 leaves in the next cycle. The bench case sets CTRL.pass_limit to 2,
  makes the fabric model refuse any beat beyond 2 held out of order, and
  checks that the oldest range is the next one started whenever the limit
  would be exceeded.

What the writer had to decide
-----------------------------

These choices are in the models and must be stated in the specification.

- The fabric stop orders writes only against earlier writes. With one
  arrival sequence for writes and atomics it cannot tell a missing write
  from an atomic not yet sent, and the case above deadlocks. Two fixes
  pass: ``fab_req_hdr`` bits 119:110 count writes only (an atomic carries
  the count of writes before it), or the stop keeps one completion slot per
  atomic credit and never refuses ``fab_own`` for completion space. The
  models use the first.
- A slot named by ``fab_own_id`` is reused as soon as its operation
  handshakes on ``fab_req``, so ``fab_own`` for slot k can arrive while the
  stop still performs the previous operation from slot k. The stop must
  keep taken operations apart from the slot number. The first version of
  the message model kept them by slot and failed this way with the credit
  rule off.
- The fabric stop reserves the completion slot when it accepts ``fab_own``
  and may refuse ``fab_own`` while it has none. It never refuses an atomic
  operation after that.
- The oldest incomplete atomic changes at the handshake of its operation on
  ``fab_req``, not when the operation is loaded into the output register.
  The completion-valid bit is cleared at that edge and set two edges later.
  A stale OR can only be too high, because an entry's flag for one oldest
  atomic is never set after that atomic becomes oldest.
- An atomic send waits for the end of a range in progress and then has
  priority over starting a new range.
- The drain passes the oldest pending range only when its first slot is in
  the bank group written by ingress in that cycle. It takes the oldest
  eligible range in the window, never splits a range against the limit,
  and clears the pass count when the oldest range starts. An oldest range
  whose first beat has not arrived is waited for, not passed.
- A beat is written into the ring one cycle after its ``tl_dat``
  handshake, and a collision is judged against that write.
- The fabric stop needs ordering space of ``PASS_LIMIT`` beats. Only
  ranges that passed the oldest pending range are held, and they are
  released once that range is in.
- The head issues when the ``fab_own`` register is empty or handshakes in
  the same cycle.

What the models leave out
-------------------------

- The header store, its prefetch buffer and the header-ahead queue limit
  (C6), which concern throughput and not order.
- Resets (O10), the configuration ring, and changes of CTRL in flight.
- Page-crossing writes, header errors and stray acknowledgments. The
  models' fabric never sends a stray acknowledgment.
- The 7-bit sequence and epoch arithmetic. The models compare arrival
  numbers directly, and the design review found the modulo compare exact.
- Hash aliasing. Spans are compared exactly, and an alias can only add a
  hit.
- Latency and throughput (O5, O6, O7's figures), and in B0 the rule's
  threshold of 512 cycles, which the model shortens to 2. The ring stop's
  ``STATUS.starve`` bit is not modelled.
- Write beats are never refused by the stop in the message model. In the
  pipeline model ``fab_req_ready`` and ``fab_own_ready`` are free inputs,
  except that the stop refuses a beat that would overrun its ordering
  space.
- Sizes above two ports, three entries, two slots and five requests. A
  case that needs more than this is not covered.
