Design review
=============

The plan was read against the requirements, before any design work, by reviewers who had not written it. Each looked for one
kind of fault (ordinary traffic, limits and errors and mode changes, budgets), worked concrete cases through the plan, and
reported only faults that a failing case shows. The plan was then fixed. Each row below gives the case, its severity, the fix
and the test or run that covers it.

The same reading found the 7-bit sequence and epoch arithmetic sound (differences stay within -64 to 63), found that hash
aliasing can only delay an atomic, and found B0's anti-starvation rule safe as long as atomics already issued still complete.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - R1
     - serious
     - W1 writes lines 0 to 2 of page P, then W2 writes line 2 of P. Both are in the buffer and W1's first slot is in the
       group that ingress is writing. A drain that picks the oldest complete range in the free group sends W2 first, and line
       2 is left with W1's older data. After a phase shift, single-beat streams swap every pair, and two-beat ranges, which all
       start on even slots, let the drain jump several at once.
     - The drain passes an older unsent range only when the two are disjoint by tag and line span, and otherwise waits a
       cycle. Across lines the fabric stop orders writes by the write sequence number (integration notes).
     - Bench run ordering (same-line pairs at every bank-group phase, memory image and per-line order). Murphi model
       aob_messages.
   * - R2
     - serious
     - The 128x64, 256x64 and 64x256 are single-port. With two header rows per atomic, each atomic needs two writes and two
       reads of the 128x64, plus a read to stage the next head, so atomics cannot issue every cycle as first planned.
     - The loop fields of every queued atomic are held in flops, so staging needs no SRAM read. The specification states one
       atomic every four cycles sustained and bursts of 64.
     - Bench run atomics (sustained rate, ownership latency).
   * - R3
     - serious
     - With entries allocated as a ring, one acknowledgment in 100 that takes 400 cycles stops allocation from 192 to 400
       cycles after each slow range, and single-beat writes fall to 480 beats per kcycle.
     - The table allocates any free entry, keeps arrival order in a separate queue of entry indices, and finds
       completion from a sticky per-entry flag ORed over the table.
     - Bench runs workload (out-of-order and slow acknowledgments, ``beats_per_kcycle``) and acks.
   * - R4
     - serious
     - The data path alone is reset in mid-traffic. Allocation starts again, acknowledgments for ranges sent before the reset
       free new entries with the same numbers, and an overlapping atomic passes a new write. A ``fab_req`` burst is also cut
       before its last beat.
     - The transaction layer and the fabric stop's port logic share ``rst_n`` with the block. An acknowledgment for an entry
       that is not waiting for one is ignored and counted.
     - Bench runs reset_data and reset_both with the partner models reset too, and acks (stray acknowledgments).
   * - R5
     - serious
     - Single-beat writes after a 64-beat write, or after a fabric stall, leave the drain 64 ranges behind a four-entry header
       queue. Every later range then needs one write and one read of the single-port 256x64, and both sides stay at 500 beats
       per kcycle.
     - The drain may start the oldest range one slot behind ingress. The header store was later rebuilt as in C6, with two
       ranges to a row and alternate cycles for ingress and drain.
     - Bench runs workload and single_beat (single-beat runs after a 64-beat write and after a stall).
   * - R6
     - serious
     - A block reset blanks ``cfg_out`` and drops every ring word for the other seven ports. A reset that ends inside a packet
       makes the stop take a data word for a header.
     - A separate ``cfg_rst_n`` resets the ring stop and registers, ``rst_n`` leaves the ring forwarding, and packets carry a
       start-of-packet mark.
     - Bench runs reset_data, reset_cfg (ending inside a packet) and config.
   * - R7
     - serious
     - An atomic's operand beat takes a data-channel cycle with no buffer write, and its send a fabric cycle with no buffer
       read. Each shifts the bank-group phase, and 4-beat writes with an atomic in every fifth request reach only about 895
       beats per kcycle.
     - The drain restores the phase at the next range boundary, so an atomic costs at most one further cycle in each
       direction. The specification states the atomic-mix figure. A one-beat holding stage at ingress is the next step if the
       figure falls short.
     - Bench run atomic_mix.
   * - R8
     - serious
     - Taken as the lower of ingress and egress beats over a fixed window, the figure falls below 1000 whenever the buffer
       fills during the window (about 936 for a window that ends while a 64-beat write arrives).
     - Each direction counts the cycles in which a beat could have moved and those in which one did. The figure is 1000 times
       did over could.
     - Bench run workload.
   * - R9
     - minor
     - A write that starts at line 60 with 10 beats wraps its 6-bit end line to 5, matches no atomic, and an atomic to line 62
       passes it.
     - Ingress reports the write in ``STATUS`` and keeps it with its end line at 63.
     - Bench run ordering (page-crossing write followed by an overlapping atomic).
   * - R10
     - minor
     - The reset synchronizer delays the reset by two cycles, so transfers accepted just after ``rst_n`` falls are lost.
     - A port-enable flop, cleared by the raw reset, gates every valid and ready output, so they fall with the reset. As
       changed by C5 it gates only the outputs. It stays out of the scan chains.
     - Bench runs reset_data and reset_both (a handshake offered in the cycle ``rst_n`` falls).
   * - R11
     - minor
     - The loop budget took 45 ps for clock to Q, where the kit gives 78 to 94 ps for an LVT scan flop at SS, and 120 ps of
       fan-out across a column that elsewhere took 200 ps to cross.
     - The budget was redone at about 990 of 1,250 ps with derates and uncertainty.
     - Placed timing runs at SS.
   * - R12
     - minor
     - Every SRAM input needs about 50 ps of hold, which brings 1,500 to 3,000 hold buffers after placement (up to 6% of the
       cells), many of them in the 15 um channel.
     - Expected, and the channel is sized for them. The size is still set at first synthesis, and the cell counts before and
       after hold repair are recorded.
     - Cell counts in the records of the placed and routed runs.
   * - R13
     - minor
     - The plan sent the 512-bit paths over the SRAMs on M5 to M7, but M5 and M7 run vertically.
     - The paths cross on M6.
     - Congestion map of the global-route run.
   * - R14
     - minor
     - A row of the three small SRAMs above the bank columns does not fit once each has its pin channel and tap rows.
     - The small SRAMs go at the ends of the bank columns with their pins toward the channel, and the 64x256 takes a corner,
       fitted from the measured area.
     - Floorplan picture and the floorplan check.

Second review
-------------

A second reading of the plan against the requirements found six more cases. The fixes are part of the specification.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - C1
     - serious
     - Port 0 takes write W0 to line Y and then atomic A0 to line X, while port 1 takes W1 to X and then A1 to Y. Each atomic
       is disjoint from its own port's writes, so both take ownership early. If the fabric stop holds an owned line until the
       operation arrives, W0 waits for A1, A1 for W1's acknowledgment, W1 for A0 and A0 for W0, and both ports hang. A
       one-port model or testbench cannot show it.
     - Ownership is a prefetch that the fabric stop may take back. It yields the line to any other request and takes it again
       when the operation arrives (integration notes). Nothing changes in the block.
     - Murphi model aob_messages with two ports and crossed addresses, where the variant that holds ownership must deadlock.
   * - C2
     - serious
     - A1, a write W and A2 arrive in that order, all disjoint, and W is not yet acknowledged. When A1 is sent, A2 becomes the
       oldest incomplete atomic, but the two-stage OR still shows A1's zero for two cycles, and A2 can be sent before W is
       acknowledged. Tests with fast acknowledgments or slow sends pass.
     - A completion-valid bit is cleared whenever the oldest incomplete atomic changes and set only once the OR for the new one
       has passed both stages. No atomic is sent without it.
     - Bench run ordering (A1, W, A2 with W acknowledged late). Murphi model aob_pipeline, where the variant without the bit
       must fail. An RTL assertion on every atomic send.
   * - C3
     - serious
     - The fabric stop cannot take an atomic because earlier completions cannot reach the device behind downstream posted
       writes, and a switch takes those only after upstream writes move. Upstream writes wait behind the atomic on
       ``fab_req``, and once 64 atomics are queued the next one also blocks ``tl_hdr`` and every write behind it. A fabric model
       that always takes atomics in the end passes.
     - The transaction layer keeps at most 64 atomics outstanding, so the queue never fills and writes never wait behind an
       atomic on ``tl_hdr``. An atomic is sent only after its ownership handshake, which commits the fabric stop to accept it
       without waiting for anything else.
     - Bench run atomics (writes keep flowing while atomics wait). Murphi model aob_messages with the credit rule.
   * - C4
     - serious
     - R0 is one beat in slot 0 and is followed by disjoint two-beat writes that all start on odd slots. After a fabric stall
       ingress writes an even slot whenever the drain chooses, so R0 is passed again and again until the table is full. The
       fabric stop must then hold 191 ranges (382 beats) behind R0, and with less room it lowers ``fab_req_ready`` on a younger
       beat that the block cannot withdraw, so R0 is never sent.
     - The beats that may pass the oldest write not yet started are limited by ``CTRL.pass_limit`` (64 after reset), after
       which that write goes next. The fabric stop reserves that much ordering space before it may lower ``fab_req_ready``.
     - Bench run ordering (a one-beat range on an even slot followed by two-beat ranges on odd slots after a stall, passing
       beats counted), config (pass_limit values). Murphi model aob_pipeline.
   * - C5
     - serious
     - ``cfg_rst_n`` falls in mid-traffic just before a clock edge. A synchronizer with an asynchronous clear changes its
       output at once, so some configuration flops take the reset, some miss it and some go metastable while the running data
       path reads them. ``rst_n`` does the same to the data-path events that feed the counters. Timing analysis does not see
       it and a zero-delay simulation shows a clean reset.
     - Two plain flops synchronize both edges of each reset, and the reset tree is timed from the second. Only the port-enable
       flop sees the raw reset, and it only gates the valid and ready outputs. Each reset is held for at least 4 cycles.
     - Bench runs reset_data, reset_cfg and reset_both at the minimum length. Placed timing runs (the reset tree from the
       second flop).
   * - C6
     - serious
     - Single-beat writes arrive during a 40-cycle fabric stall. When the fabric resumes the drain reads the single-port
       header SRAM in each of the next 32 cycles with priority, the write queue cannot empty, and ingress takes no header for
       about 32 cycles although the table and the ring have room. The throughput figure must be 1000, so the loss fails it.
     - The header store keeps at most 32 bits for each range, two ranges to a row, and ingress and drain use it in alternate
       cycles. The other fields stay in the table flops, and 12 page bits follow from the tag.
     - Bench runs single_beat and workload (single-beat writes after a 40-cycle stall).

Model checking
--------------

Both Murphi models were run with ``make model`` (details and traces in the chapter Models). They confirmed C1 to C4: the
variant that holds ownership, the one without the atomic credit, the one without the completion-valid bit and the one
without the pass limit each fail, and the models with the fixes pass. They also found a case that neither review had
reported.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - M1
     - serious
     - The fabric stop orders writes by a sequence number that also counts atomics. Atomics A0 and A1 to line Y are followed
       by writes W2 and W3. A0's completion is held, so the stop has no completion slot and refuses ownership for A1, and it
       waits for number 1, which is A1, before it makes W2 and W3 visible. They are never acknowledged and the port hangs.
     - The sequence number in ``fab_req_hdr`` counts writes only, and an atomic carries the number of writes accepted before
       it.
     - Murphi model aob_messages (variant with a shared sequence must deadlock). Bench scoreboard checks the write sequence
       number of every request.

Case-by-case results of the second review on the RTL of commit 792e551: C1 is handled outside the block by the integration
rule and shown only by the message model, since the bench has one port. C2, C3, C5 and C6 pass their bench runs. For C4 the
pass limit is built, but the ingress hold registers absorb every bank-group collision, so no bench run makes the drain pass
the oldest range and the limit is never reached. By reasoning (the drain reads ranges in ring order and so alternates bank
groups, and only a pass breaks that), the case cannot occur in this design. The drain pass proof (chapter Verification,
section Drain pass proof) has since shown this for the A0 RTL. The limit stays as a bound that the fabric stop can rely on.

B0 anti-starvation rule
-----------------------

The B0 rule was changed after A0's first full pass, and the changed plan was read against the requirements once more in the
same way. A first reading, in which the active rule let the drain start only ranges earlier than the head atomic, was
dropped because of B1 and B2. The rule as built is in the specification, section B0 anti-starvation rule.

.. list-table::
   :header-rows: 1
   :widths: 5 8 37 30 20

   * - Id
     - Severity
     - Failing case
     - Fix
     - Covered by
   * - B1
     - serious
     - W1 writes one beat to line 5 of page 1, a FetchAdd to the same line follows, and then 64-beat writes to other pages
       arrive at full rate. The fabric stop acknowledges W1 in cycle 2,000. If the active rule paused every range younger
       than the atomic, the drain would stop from cycle 515, the ring would fill by about cycle 1,090 and the transaction
       layer would be held, while the atomic still issues in cycle 2,002 as in A0. A lost acknowledgment would stop the port
       for good.
     - While the rule is active only the drain's pass enable is off. The drain still starts the oldest pending range and
       finishes ranges in progress, and nothing that the fabric stop could take is paused.
     - The anti-starvation phase of B0's ``atomics`` run (a head atomic held past 512 cycles behind a slowly acknowledged
       earlier write while younger writes keep arriving, with full throughput required while the rule is active). The
       workload figure on B0.
   * - B2
     - serious
     - The fabric stop makes writes to different lines visible in sequence order. A bench fabric that delays an old write's
       acknowledgment because of young traffic breaks the integration notes, and only such a fabric would show a gain from
       pausing younger writes.
     - As B1. The specification states that in this design the rule changes no order seen at the ports, because the drain
       never passes.
     - The drain pass proof. A0's twelve bench runs on B0's RTL, with only the design code and ``STATUS.starve`` set
       aside (run record b0-rtl).
   * - B3
     - serious
     - The plan's storage section still described a pass from a window of four on a bank-group collision. With the ingress
       hold registers the drain's read never collides, so the pass and its disjointness compare cannot be reached, and their
       mutants survive.
     - The pass logic stays in frozen A0, proved unreachable, and listed with its cell count. The surviving mutants cite the
       proof.
     - The drain pass proof, on the drain and the data-buffer pointers.
   * - B4
     - serious
     - Reading a per-entry flag of the drain's candidate by its entry number needs a new 128-to-1 select (about 130 cells
       and buffers along the column) beside a counter of about 37 cells, which breaks the ECO's limit of 200 instances.
     - The rule needs only the wait counter and one gate on the pass enable.
     - Synthesis of B0's RTL (run record b0-rtl). The goal of at most 200 added and moved instances in B0's sign-off
       configuration.
   * - B5
     - minor
     - On a gated leaf (a head-load gate or a drain-activity gate) the counter stalls while the head atomic waits, so the rule
       acts late or never.
     - The counter has no load enable in the RTL, and its flops join a clock leaf that runs while a head atomic is held.
     - The anti-starvation phase of B0's ``atomics`` run (``STATUS.starve`` stays clear after a head held 511 cycles and is
       set after one held 512). The ECO's leaf choice in its run record.
