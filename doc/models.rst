CRE protocol models
===================

The victim selector reads a set's state in S3 and writes it back in S5, while DMA pins, timer arms and fill completes change which ways may be chosen.
Pending fills are a bit per way in that state, so the rule that no pinned or pending way is ever picked rests on the forwards, the pin history and the fill clear table being exactly right.
We check these rules with two Murphi models in ``formal/``, checked by rumur: a message model of the protocol between the tag pipeline, the DMA engines, the timer users and the engine, and a cycle model of the set-state pipeline with its banks.
Both follow the interface specification (sections DMA pin and unpin, Fill complete, Timer arm and disarm, Engine behaviour) and the unit boundaries (pipeline signals, ``pin_table`` and ``victim_select``), not the RTL.

The models described here are those of release 1.1, which the ECO's patched copy holds (``make eco1-copy``, then ``make -C build/eco1/src/formal model``).
Release 1.0's models in ``formal/`` have one bank and lack the two variants of the 1.0 rules, and their runs are those of the 1.0 record.

``make -C formal model`` runs every configuration below, each with ``THREADS`` threads (2 unless set) and a limit of 300 s, and fails on a rumur or compiler error, a counterexample, a cover that is never reached, or a time-out.
``make -C formal model-variants`` breaks one rule at a time and fails unless each run ends in a counterexample of the expected property.
Neither runs in CI. Outputs go to ``build/formal/``.

Message model
-------------

``cre_messages.m`` has one set and these actors:

- the tag pipeline, which keeps a tag per way (empty, valid or filling), sends a hit for a valid context and a miss for any other, and keeps its open misses in order
- its fill agent, which completes or abandons every fill it starts
- one DMA engine, which pins only valid contexts and unpins only what it holds
- one timer user, which arms the slot for a valid context, either always or by a window that time reaches later, and disarms it
- the engine, with the pin table, overflow count, timer slot, pending bits, fill clear table, the lookups in flight and the victim queue

Each port holds one message, and every actor moves independently, so every order of messages is explored.
A lookup in flight is first matched against the pin table and the slot (S1).
It then stays early while pins and arms still reach it through the history (up to edge m+3), and late until its S4 decision.
The decision merges the waiting clears and picks any way that is not masked or pending. Any way, not the specified search, is picked so that every search order is covered.

The model checks:

- ownership: a decided victim is never a way whose DMA pin or timer arm the rules require it to skip, nor a way with a victim issued and no fill complete accepted yet
- messages: a fill complete for a way that is not pending, a second fill complete while a clear waits, an unpin with no entry and a zero overflow count, and a victim without an open miss are all errors
- order: every miss gets exactly one victim, in the order of the misses
- the pin table and overflow count together cover every pin held
- a DMA engine or timer user that compares victims with its way never works on an evicted context
- no deadlock, and from every state all messages can drain and the set can return to idle (a liveness property)

Sizes: 2 ways, 3 contexts, 2 lookups in flight, a victim queue of 2, 2 open misses, a pin table of 1 entry with a count ceiling of 1 (standing for 63) and an overflow count up to 2, one DMA engine holding up to 2 pins, one timer slot and a clear table of 1.
The DMA engine and the timer user run in separate configurations.
In each, the missing side may mask any way, so a none victim is always allowed and every pick of the combined system is still explored.
A trial with both, before the DMA and timer records were cut down, passed 22 million states in 280 s without finishing.

The model leaves out the set-state fields other than pending, more than one set and bank, the exact cycle timing (the pipeline model has it), the victim queue depth of 8, more than one DMA engine, PIN_ENGINE, time jumps (a jump disarms every slot, which the expiry event already covers), slot numbers, and resets.

Pipeline model
--------------

``cre_pipeline.m`` is the set-state pipeline, one rule firing per core edge.
The state holds the registers during a cycle, and the rule computes the next cycle from the transfers at that edge.
Set n is in bank n mod ``BANKS``. Because the intake takes one lookup per cycle, each stage holds at most one lookup over all banks, so one chain of stage registers stands for the pipelines of every bank.
The S5 write of the S4 result register makes only its own bank busy.
A lookup accepted at edge m is matched in S1, reads memory at the edge into S4 and is decided at edge m+5.
S0 is left out because it only delays the lookup while every other input is free in every cycle.

.. list-table:: Registers
   :header-rows: 1

   * - Register
     - Contents
   * - ``s1`` to ``s3``
     - lookup set, from S2 the S1 match of the pin table and the timer slot
   * - ``s4``
     - set, DMA and timer masks with the history matched at S3, memory data read at the edge into S4
   * - ``result``
     - S4 result register: set, new row, changed flag that makes the S5 write
   * - ``written``
     - the full row committed at the last edge (the write in flight as seen by S4)
   * - ``clear_written``
     - the masked clear committed at the last edge
   * - ``dma_port``, ``timer_port``, ``fill_port``
     - port registers, taken by the pin table, slot and clear table at the next edge
   * - ``dma_history``, ``timer_history``
     - pins and arms accepted one and two edges before the port register
   * - ``clears``
     - waiting clears, oldest first, each with its count of free cycles waited and its credit (older clears written less passes)

Each S4 decision takes the row from the S4 result if it holds the same set, otherwise from the write in flight, otherwise from memory.
It then applies a clear written in the last cycle to its set, merges every waiting clear of its set, and masks and picks.
A read at an edge that also writes the same row may return the old or the new data, because the behaviour of the 1R1W macro under a same-row read and write is not relied on.
The free write slot writes at most one clear per cycle over all banks.
It takes the oldest waiting clear whose bank has no S5 write in that cycle and whose set is not the one in S4, and the clear also patches the forward registers of its set.
The ``pin_table`` of both releases may also write a clear that S4 merges in that cycle. The model leaves that clear to the merge (finding 2) and writes the next one. Either way a clear that stays in the table is passed over only for an older one, so the bound is the same.

The model checks:

- the picked way has no DMA pin or timer arm accepted up to edge d-2 for a decision at edge d, where an unpin still in the port register counts as a pin (stricter than the rule)
- the picked way has no issued fill whose fill complete is still to be accepted
- a clear, whether patched or merged, never meets a way with a newer issued fill
- the row seen at S4 after forwards, patch and merges equals the architectural set state, which applies every lookup in order and every clear once, when it is written or merged
- memory equals the architectural state whenever no write is in flight
- a way with an issued fill or a waiting clear is pending
- a waiting clear is passed over, in a cycle without an S5 write in its bank, at most as often as older clears are written before it
- a waiting clear is written or merged no later than its ``CLEARS``-th cycle without an S5 write in its bank, counted from the edge at which it enters the table
- an unpin that matches nothing with a zero overflow count is an error

The two bounds on waiting clears are the progress property.
Under the fairness that every bank has a cycle without an S5 write infinitely often, every clear is written or merged, and ``fill_ready`` rises again.
A bank that is written in every cycle holds its other sets' clears for as long as that lasts, which is the specified behaviour.
The pipeline has no stall, so a deadlock could only be a state with no rule, and the checker would report it.

The pin side (pin table, overflow, history, timer slot) and the fill side (pending bits, forwards, clears) meet only in the mask at S4.
Each configuration leaves one side out and lets its mask cover any way, so the picks of the full model are a subset of the picks explored.
One configuration with both the DMA and the fill side shows the composition at one set.

The data of a way is its pending bit and a one-bit rrpv (hits set it to 0, a miss ages every way when no eligible way is at the high value, a clear sets it to 0).
Valid, reuse and hits are left out. Any eligible way may be picked, and the insertion value is 0.
At most one of the DMA, timer and fill ports transfers in a cycle, and a lookup can come in every cycle.
The fill side runs with one bank, and with two banks of one set each to show the order across banks.
A trial run with three sets over two banks and a clear table of 3 (``THREADS=4``) reached the 300 s limit unfinished.
Not modelled: banks 2 and 3, two sets of one bank together with a second bank, a timer window reached by time (the message model covers it), an arm or disarm in the cycle of an expiry, the clear table of 16, the pin table of 32, the victim queue and ``lookup_ready``, resets and the sweep, and indirect access.

Runs
----

.. list-table:: ``make -C formal model``
   :header-rows: 1

   * - Run
     - Size
     - States
     - Rules fired
     - Time
     - Result
   * - ``messages_dma``
     - DMA engine, 1 set, 2 ways, 3 contexts, pin table 1 and overflow 2, clear table 1
     - 4,384,446
     - 24,205,054
     - 83 s
     - pass
   * - ``messages_timer``
     - timer user, 1 set, 2 ways, 3 contexts, 1 slot, clear table 1
     - 1,767,592
     - 10,427,471
     - 28 s
     - pass
   * - ``pipeline_dma_sets``
     - DMA side, 2 sets of 2 ways, pin table 1, 2 pins held
     - 24,467
     - 1,194,504
     - 5 s
     - pass
   * - ``pipeline_dma_ways``
     - DMA side, 1 set of 3 ways, pin table 2, 3 pins held
     - 13,924
     - 637,696
     - 2 s
     - pass
   * - ``pipeline_timer``
     - timer side, 2 sets of 2 ways, 1 slot
     - 17,429
     - 1,322,556
     - 4 s
     - pass
   * - ``pipeline_fills_sets``
     - fill side, 2 sets of 2 ways, clear table 3, no rrpv bit
     - 111,218
     - 3,865,386
     - 35 s
     - pass
   * - ``pipeline_fills_ways``
     - fill side, 1 set of 3 ways, clear table 2
     - 30,504
     - 1,047,528
     - 6 s
     - pass
   * - ``pipeline_fills_banks``
     - fill side, 2 banks of 1 set of 2 ways, clear table 3, no rrpv bit
     - 234,853
     - 8,439,522
     - 71 s
     - pass
   * - ``pipeline_combined``
     - DMA and fill sides, 1 set of 2 ways, pin table 1, clear table 2
     - 421,664
     - 14,224,676
     - 56 s
     - pass

Times are wall-clock times on the build machine with ``THREADS=4``, and the whole target takes 5 min 44 s with compilation.
Every run but ``pipeline_fills_banks`` has one bank.

Rule variants
-------------

Each variant breaks one rule and shows that the checks catch it.
The three clear order variants run the sizes of ``pipeline_fills_sets`` (one bank) and ``pipeline_fills_banks`` (two banks), which pass with the release 1.1 order.

.. list-table:: ``make -C formal model-variants``
   :header-rows: 1

   * - Variant
     - Broken rule
     - Counterexample of
   * - ``saturate_messages``
     - a pin at the count ceiling is lost
     - pin table and overflow count cover every pin held
   * - ``window_messages``
     - a window reached by time must protect lookups past S1
     - victim is pinned by a timer arm
   * - ``no_compare_dma``
     - the DMA engine does not compare victims
     - DMA engine moves data of a context that was evicted
   * - ``no_compare_timer``
     - the timer user does not compare victims
     - timer user protects a context that was evicted
   * - ``short_history_dma``
     - history without the pin accepted at m+1
     - victim is DMA pinned
   * - ``short_history_timer``
     - history without the arm accepted at m+1
     - victim is timer pinned
   * - ``saturate_pipeline``
     - a pin at the count ceiling is lost
     - unpin matches no entry and the overflow count is zero
   * - ``merged_in_free_slot``
     - the free slot may write a clear that S4 merges
     - memory equals the architectural set state
   * - ``skip_after_merge``
     - the S5 skip compares with the row after merges
     - memory equals the architectural set state
   * - ``any_clear_first``
     - the free slot may write any eligible clear (table of 3)
     - a waiting clear is passed over more often than older clears are written
   * - ``lowest_entry_first``
     - release 1.0 order in a bank, the lowest table entry first (1 bank, table of 3)
     - a waiting clear is passed over more often than older clears are written
   * - ``fixed_bank_order``
     - release 1.0 order across banks, the lowest-numbered free bank first (2 banks, table of 3)
     - a waiting clear is passed over more often than older clears are written

Findings and decisions
----------------------

The models needed these rules, which the specification does not state or states otherwise. Each is the smallest rule that makes the checks pass.

#. Pin count ceiling. A pin count that saturates at 63 loses a pin: after 64 pins and 63 unpins the entry is free while one pin is held, the way can be picked, and the last unpin counts as an unpin error.
   Rule: a pin of a way whose count is at 63 increments the overflow count instead.
#. Merged clear and the free slot. If the free write slot writes a clear that S4 merges in the same cycle, the clear is applied twice.
   When S4 picks the same way again with the same byte, the row counts as unchanged, the S5 write is skipped and memory is left with the clear's byte, so the new fill's pending bit is lost. With a changed row, the previous-cycle clear patch erases the new pending bit in the next lookup.
   Rule: the free write slot never takes a waiting clear of the set held in S4 of that bank. That clear is merged instead.
#. Skipping the S5 write. A merged clear must be written. If the update is compared with the row after merging, a lookup that merges a clear and otherwise changes nothing (a hit that changes nothing, a none victim) skips the write and the clear is lost.
   Rule: the S5 write is skipped only when the new row equals the row before merged clears (forwarded or read, with the previous-cycle clear applied). "The set is unchanged" for a none victim means apart from merged clears.
#. Clear arbitration. With any waiting clear allowed in the free slot, a clear can wait for ever behind newer ones (shown with a table of 3).
   Release 1.0 takes the lowest table entry of the lowest-numbered free bank.
   In one bank a new clear goes into the low entry that an older clear has freed and is written first, and banks 0 to 2 go ahead of a bank 3 clear for as long as they have free cycles and clears.
   Both orders pass a clear over for younger ones (variants ``lowest_entry_first`` and ``fixed_bank_order``), and in release 1.0 a clear can wait for as long as younger fills keep arriving.
   Rule (release 1.1): the free write slot takes the oldest eligible waiting clear over all four banks, where eligible means that its bank has no S5 write in that cycle and age is the order of entry into the table.
   Every free cycle of a bank then writes the oldest waiting clear of that bank or an older clear, and at most 15 clears are older, so a clear is written or merged no later than the 16th cycle without an S5 write in its bank, counted from the edge at which it enters the table.
#. Timer window reached by time. The history catches arms, not windows entered as time advances, so a lookup already past S1 does not see a slot that enters its window.
   Taken literally, "an armed slot pins its way while its distance is at most the selected window" fails for such a lookup.
   Rule: a slot whose distance reaches its window with the time taken at edge t pins its way for every victim decided after edge t+4, which leaves one register stage for the window compare.
#. Timer users compare victims. An arm accepted at m+4 or later does not protect the miss accepted at m, as for a DMA pin, and the victim then evicts the context the timer user protects.
   Rule: like the DMA engine, a timer user compares every victim with its armed way and treats a match as the loss of its context.
#. Same-row read and write. The read in S3 may return old or new data when S5 or a clear writes the same row at that edge.
   The write-in-flight forward and the previous-cycle clear patch make S4 independent of it, so the RTL must apply both and not rely on either behaviour of the macro.
#. Forward lifetime. The model holds each forward register for exactly one cycle. With rule 2, a clear written in a free slot never finds a forward register of its set, because that cycle has no S5 write and S4 holds another set.
   The patch that matters is the one applied to the lookup entering S4, after its forwards. A forward register kept longer than one cycle must be patched.
#. History depth. The pin table and slot take an op one edge after acceptance, and the S1 match of a lookup accepted at m sees ops accepted up to m.
   The history must therefore hold the ops accepted at m+1 to m+3, which is the port register and two more. With one fewer, a pin at m+1 is missed.
#. Unpin and disarm. Both may end protection at once, and the message model requires protection only while the pin or arm is held. The pipeline model keeps the stricter one-edge delay, and the design meets both.
#. Fill complete timing. A fill complete waits one cycle in the port register, so a merge or a free-slot write can first unmask its way for a victim decided at edge k+2, as specified.

Tests from the counterexamples
------------------------------

Edges count from the first transfer, the predictor is off with a fixed insertion value (CTRL = 0x00000008), ``victim_ready`` is high, and a set starts from its initial bytes, so a miss picks the lowest invalid way.
Set 5 is in bank 1.

.. list-table::
   :header-rows: 1

   * - Test
     - Stimulus
     - Expected
   * - Pin at m+1
     - Miss to set 5 at edge 0, DMA pin of set 5 way 0 at edge 1. Repeat with the pin at edges 0, 2, 3 and 4.
     - Victim way 1 for pins at edges 0 to 3. For a pin at edge 4 the victim may be way 0.
   * - Pin count ceiling
     - 64 pins of set 5 way 0 on consecutive edges, a miss to set 5, then 63 unpins, a miss to set 5, the 64th unpin, a miss to set 5.
     - First two misses give none = 1 and PIN_OVERFLOW reads 1 before the last unpin. The third miss gives way 0. UNPIN_ERRORS stays 0.
   * - Merged clear in a free cycle
     - Misses to set 5 at edges 0, 5 and 6, no other lookup to bank 1 at edges 1 to 4, fill complete of set 5 way 0 with ok = 0 at edge 8.
     - Victims: way 0, way 0 (the clear is merged and the way picked again), way 1. After hold, set 5 way 0 is pending.
   * - Merge that changes nothing else
     - Three hits to set 5 way 7. Then a miss to set 5 at edge 0, hits to set 5 way 7 at edges 1 to 7, fill complete of set 5 way 0 with ok = 1 and rrpv 3 at edge 6.
     - After hold, set 5 way 0 reads 0x0B (valid, rrpv 3, not pending).
   * - Oldest clear first
     - Misses to set 1 and eight misses each to sets 5, 13, 17 and 21, all of bank 1, issue fills for set 1 way 0 and 32 ways of the other sets. Complete the set 1 fill first, then keep completing the fills of the other sets, each once for its own victim, while bank 1 alternates between a changing lookup of set 9 (a miss with a victim, or a hit that changes a field) and a free cycle, with no lookup to set 1 or to those four sets.
     - The set 1 clear is written within 16 free cycles of bank 1, so a following miss to set 1 may pick way 0 and PINS_USED[15:8] never stays at its maximum.
   * - Oldest clear across banks
     - Fill the table with clears of bank 0, each the one fill complete of its own victim, while lookups that change set 8 keep bank 0 written in every cycle. Then complete a fill of set 3 and keep completing fills of other bank 0 victims, each once, with lookups that change set 7 on every other edge and no lookup to bank 0 or set 3.
     - The set 3 clear appears on the ``pin_table`` clear write (``clear_valid``, ``clear_set``) no later than the 16th cycle of bank 3 without an S5 write, ahead of the bank 0 clears that came after it.
   * - Window reached by time
     - Arm a slot for set 5 way 0 with ``always`` = 0 and a deadline that enters the window at the time taken at edge t. Misses to set 5 at edges t-2 to t+1.
     - Misses decided after edge t+4 do not get way 0. Earlier ones may.
   * - Arm after the history
     - Miss to set 5 at edge 0, timer arm of set 5 way 0 with ``always`` = 1 at edge 4.
     - The victim may be way 0. The timer user must see it as the loss of its context.
