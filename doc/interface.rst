CRE interface and register specification
========================================

The context replacement engine (CRE) picks the victim way for every miss of the NIC context cache, which holds 4,096 connection contexts 8-way over 512 sets.
This document defines what is seen at the ports and registers of the block ``cre``.
It is the reference for the testbench and the reference model.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Port
     - Clock
     - Period
     - Notes
   * - ``clk_core``
     - core
     - 1.176 ns
     - every engine unit and all 11 memories
   * - ``clk_axi``
     - AXI
     - 2.352 ns
     - the core clock divided by two outside the block, rising on every other core edge
   * - ``clk_tb``
     - timebase
     - 6.4 ns
     - asynchronous to both
   * - ``rst_core_n``, ``rst_axi_n``, ``rst_tb_n``
     - own clock
     - asynchronous, active low
     - each passes a synchronizer of its own clock and then acts synchronously, four stages for ``rst_core_n`` and two for the others

A reset of one domain is applied for at least 8 cycles of its own clock.
Every flip-flop of that domain then holds its reset value, and every pipeline and handshake of the domain is empty.
The reset may be released at any time relative to the other clocks.

.. list-table:: What each reset alone does
   :header-rows: 1

   * - Reset
     - Own domain
     - Effect seen elsewhere
   * - ``rst_core_n``
     - Pipeline, victim queue, pin table, timers, estimator and predictor queues, counters and the time crossing are cleared.
       After release the engine writes every memory row to its initial contents (the sweep, 256 core cycles).
     - ``lookup_ready``, ``dma_ready``, ``fill_ready`` and ``timer_ready`` stay low until the sweep ends.
       ``s_axi_awready``, ``s_axi_wready`` and ``s_axi_arready`` are low while the core is in reset or sweeping.
       Every access that the register file carries out while the core is in reset or sweeping, such as one accepted before the core reset took effect, ends with SLVERR and changes no register (a read returns 0).
   * - ``rst_axi_n``
     - Register file, including CTRL and the window registers, returns to reset values. Accesses in progress are dropped.
     - The core keeps running with the reset values of CTRL and the windows (hold off, predictor on).
       An indirect access in progress in the core completes and its result is discarded.
   * - ``rst_tb_n``
     - The time count register and the alive flag are cleared.
     - The core sees the alive flag low, holds its last good time and suspends timer expiry.
       Timer pins keep being evaluated against the held time, so armed ways stay protected.
       When the count runs again the core takes the first new time as a jump, which flushes every armed timer (see Time count). A count that comes back within +1 of the last good time is no jump.

After ``rst_core_n`` is released, a request can be offered on any port in every cycle. The first transfer is the one at the first edge with ready high.

Modes
-----

In the functional mode ``scan_en`` is 0.
In the shift mode all three clocks run at 10 ns, ``scan_en`` is 1, every clock gate is open, and ten scan chains shift from ``scan_in[i]`` to ``scan_out[i]``.
Chains 0 to 7 are clocked by ``clk_core``, chain 8 by ``clk_axi`` and chain 9 by ``clk_tb``.
In the RTL the scan outputs are tied low. The chains are stitched after placement.

Handshakes
----------

Every interface except the time count is valid/ready.
A transfer happens at a rising edge of the interface clock where valid and ready are both high.
Once valid is high it stays high with stable data until the transfer.
Ready may rise or fall without valid, and the block never waits for valid before raising ready.

Lookup in
---------

One lookup per core cycle comes from the tag pipeline for every access, hit or miss.

.. list-table:: ``lookup_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - set
     - cache set, bank ``set[1:0]``, row ``set[8:2]``
   * - 9
     - hit
     - 1 when the tag pipeline found the connection in the set
   * - 12:10
     - hit_way
     - way of the hit, read only when hit is 1
   * - 36:13
     - conn
     - connection number
   * - 40:37
     - class
     - connection class
   * - 47:41
     - length
     - quantized request length in 64-byte units, saturated at 127

``lookup_ready`` is high when the core has finished its sweep, CTRL.hold is 0, and the victim queue cannot overflow.
The victim queue holds 8 victims, the one offered on ``victim_valid`` included.
In the cycle after edge k, ``lookup_ready`` is high exactly while fewer than 8 of the misses accepted up to edge k wait for their victim transfer. The lookup offered in that cycle is not counted.
With ``victim_ready`` held high, ``lookup_ready`` never drops for this reason.

Victim out
----------

Every accepted miss (hit = 0) produces exactly one victim transfer, in the order of the misses. A hit produces none.

.. list-table:: ``victim_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - set
     - the set of the miss
   * - 11:9
     - way
     - the way to fill, 0 when none is 1
   * - 12
     - none
     - 1 when every way of the set was masked, so the set was left unchanged
   * - 15:13
     - insert
     - the re-reference value given to the new context, 0 when none is 1

Latency. A miss accepted at edge 0 has its victim transferred at edge L+1, where L is its latency.
Without contention (``victim_ready`` high, queue empty) L is 5: ``victim_valid`` is driven high after edge 5.
The bench figure ``victim_latency_max`` is the largest L seen with ``victim_ready`` high, and the requirement is L ≤ 6.

DMA pin and unpin
-----------------

.. list-table:: ``dma_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - set
     - set of the pinned context
   * - 11:9
     - way
     - way of the pinned context
   * - 12
     - pin
     - 1 pins the way, 0 unpins it
   * - 15:13
     - engine
     - DMA engine 0 to 7, counted per engine in PIN_ENGINE

``dma_ready`` is high whenever the core has finished its sweep.
A pin is never refused, so unpins always get through.

- The pin table holds 32 pinned ways with a 6-bit pin count each.
  A pin of a way already in the table increments its count. A pin of a new way takes a free entry.
- A pin that finds the table full, or its way's count at 63, increments the overflow count. While the overflow count is non-zero every miss returns none = 1.
  A pin or unpin accepted at edge k that changes the overflow count acts on every victim decided after edge k+1.
  The count saturates at 65,535, so the DMA engines must never hold more pins than the table and that count can record.
- An unpin decrements the count of its entry and frees the entry at zero.
  An unpin that matches no entry decrements the overflow count if it is non-zero, and otherwise increments the UNPIN_ERRORS counter.
- PIN_ENGINE holds, for each engine, the number of its pins minus its unpins, modulo 256.

Protection edge. A pin accepted at edge k protects its way in every victim decided after edge k+1.
A miss accepted at edge m is decided at edge m+5, so it is protected from pins accepted at edges up to m+3.
A pin accepted at m+4 or later does not protect that miss, and the DMA engine must compare the victim with its pin.
An unpin takes effect no later than the victim decided at edge k+5 (it may keep the way protected a little longer).

Fill complete
-------------

.. list-table:: ``fill_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 8:0
     - set
     - set of the filled way
   * - 11:9
     - way
     - the filled way
   * - 12
     - ok
     - 1 when the context was loaded, 0 when the fill was abandoned
   * - 15:13
     - rrpv
     - re-reference value to store, normally the insert field of the victim

A fill complete clears the way's pending bit and its reuse and hits fields.
With ok = 1 it also sets the valid bit and stores rrpv. With ok = 0 it clears the valid bit and stores 7.
The clear waits in a table of 16 entries until its set-state bank has a write cycle that no lookup uses, or until a lookup of its set reaches S4, which merges it into the row that it writes.
``fill_ready`` is high when the sweep has ended, CTRL.hold is 0 and the table has a free entry.
A fill complete is allowed only for a pending way (one transferred as a victim, or given its pending bit by an indirect write), once each time the way becomes pending.
A core reset clears every pending bit, so fill completes of victims transferred before it are not allowed after it.
Since a way stays masked until its clear has been written or merged, the rule leaves at most one waiting clear per way.
The block does not check the rule: when a lookup merges two waiting clears of one way, it joins their valid bits and rrpv values by OR.

A way stays masked for victims until its clear has been written or merged.
A fill complete accepted at edge k is seen by every victim of its set decided at edge k+2 or later, by the merge if not already written, and by none decided before.
When a clear is merged at S4 and the same update picks that way again, the way is pending for the new fill, and no later clear from before that update can erase it.
A free-cycle write and an S4 merge may apply the same clear in one cycle. The next lookup of that set then takes the row from the S4 update and not the patch.
A lookup that merges a clear always writes its row, even when nothing else changed.
A lookup accepted at edge k whose row changes (a hit that changes a field, a miss with a victim, or a merged clear) writes its set-state bank in the cycle from edge k+5 to k+6.
A lookup that leaves its row unchanged leaves that cycle free, and so does a cycle with no lookup of the bank.
A clear of its set written in the cycle from edge k+3 to k+4 is already in memory, so it is not merged and is no change for that lookup.
One waiting clear is written in each cycle in which a waiting clear's bank is free.
Every lookup of a set merges that set's waiting clears, so no victim ever sees a way masked by a clear that could have been written. A clear that waits holds a table entry, and ``fill_ready`` drops when all 16 are held.

Which waiting clear a free cycle takes depends on the release, and so does the write of a row whose only change is an earlier clear.

.. list-table::
   :header-rows: 1
   :widths: 10 90

   * - Release
     - Rule
   * - 1.0
     - The free cycle takes the lowest table entry of the lowest-numbered free bank. A clear can wait for as long as newer clears of its bank take lower entries, or clears of lower banks keep arriving.
       A lookup whose only change is a clear written in the cycle from edge k+3 to k+4 still writes its row, so that cycle is not free.
   * - 1.1
     - The free cycle takes the oldest waiting clear whose bank is free, over all four banks. Age is the order of acceptance at the fill port. A clear accepted at edge k is written or merged no later than the 16th free cycle of its bank after edge k+1.

The 1.1 bound follows from the rule. Every free cycle of a bank writes either the oldest waiting clear of that bank or an older clear of another bank, at most 15 clears are older than any waiting clear, and clears accepted later are younger.
We order across banks as well as within one, because a fixed bank order lets banks 0 to 2 hold a bank 3 clear for as long as they have clears and free cycles. A free-cycle write may still take a clear that an S4 merge retires in the same cycle. That clear is the oldest, so the bound holds.

Timer arm and disarm
--------------------

.. list-table:: ``timer_data``
   :header-rows: 1

   * - Bits
     - Field
     - Meaning
   * - 15:0
     - deadline
     - time count at which the timer expires
   * - 23:16
     - slot
     - timer slot, 0 to TIMER_SLOTS-1
   * - 24
     - arm
     - 1 arms the slot, 0 disarms it
   * - 33:25
     - set
     - set of the context the timer protects
   * - 36:34
     - way
     - way of that context
   * - 38:37
     - window
     - which of WINDOW0 to WINDOW3 applies
   * - 39
     - always
     - 1 pins the way for as long as the slot is armed

The block has TIMER_SLOTS = 48 slots. The slot count was set at the first synthesis to the lowest value the requirements allow, because the design came out well above its planned size.
An arm overwrites whatever the slot held. A disarm of an idle slot does nothing.
An arm or disarm naming a slot at or above TIMER_SLOTS is ignored and counted in TIMER_ERRORS.
``timer_ready`` is high whenever the sweep has ended.

Distance and expiry. For an armed slot the distance is ``deadline - now`` as a signed 16-bit number, where now is the core's current time.
A deadline must lie less than 32,768 counts ahead, and an arm with a deadline that is 32,768 or more counts ahead is taken as already expired.
A slot whose distance is zero or negative is expired: it is disarmed and EXPIRIES is incremented.
Expiry is chosen by a pipelined tournament tree: it picks the slot with the least distance (the lowest slot number on a tie) among the slots as they stood four cycles earlier, and re-checks that slot against its current contents.
A slot therefore expires about 5 core cycles after its distance reaches zero, and while several slots are due, one expires every 4 cycles. A due slot keeps pinning its way until it has expired.
An arm or disarm accepted in the cycle that expires the same slot takes effect, and that expiry is not counted.

Pins. An armed slot pins its way while ``always`` is 1 or its distance is at most the selected window.
An arm whose deadline is already in the window protects its way from the edge of its acceptance by the same rule as a DMA pin (every victim decided after edge k+1).
A disarm or expiry takes effect no later than the victim decided five edges later.
A slot whose distance reaches its window with the time taken at edge t pins its way for every victim decided after edge t+5.
Like a DMA engine, a timer user compares every victim with its armed way, because an arm accepted four or more edges after a miss does not protect that miss.

Time count
----------

``time_gray`` is a 16-bit Gray count from the NIC timebase, stepping by one count per ``clk_tb`` cycle at most.
It is registered on ``clk_tb`` next to its pins, crossed into the core by a two-stage synchronizer on every bit, and converted to binary.
A count registered at a ``clk_tb`` edge is taken as the core time at the fourth core edge after it, or at the fifth when a synchronizer resolves late.
An alive flag, set in the timebase domain when ``rst_tb_n`` is high, crosses beside it.

The core takes a sample as its new time only when the alive flag is high and the sample differs from the previous sample by 0 or +1.
Counts are compared modulo 2^16, so a sample one below the previous one is not taken, and a taken time other than the last good time or that time plus one is a jump.
Otherwise it holds the last good time and suspends expiry (STATUS.time_good is 0).
The first time taken after a core reset starts the count. A later taken time that differs from the last good time by more than +1 is a jump: every armed slot is disarmed without counting an expiry, and TIME_JUMPS is incremented.
The input budget of ``time_gray`` is 2.0 ns before the ``clk_tb`` edge.

AXI4-Lite register file
-----------------------

The register file runs on ``clk_axi`` with a 12-bit byte address and 32-bit data.
It takes one access at a time, write or read, in the order in which their addresses are accepted. The write data play no part, so a read whose address comes before a write's address goes first even if the write data came earlier. When a write address and a read address are offered in one cycle, the write goes first.
Addresses that are not a multiple of 4 are unused. Unused addresses read 0 and ignore writes, with an OKAY response. Bits outside a register's fields read 0 and ignore writes.
``s_axi_wstrb`` enables the bytes of a write to a writable register.
A CTRL or WINDOW write takes effect at the ``clk_axi`` edge that raises its write response. The engine acts on it from the next core edge, so a lookup in flight may use the old or the new value of each CTRL field, and a lookup or fill can still be accepted at that edge after a write that sets CTRL.hold.
Counters are 32 bits, saturate at all ones, are cleared by the core reset, and are set to zero by any write to them.

.. list-table:: Registers
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x000
     - ID
     - RO
     - 0x43524501
     - block identifier and revision
   * - 0x004
     - CTRL
     - RW
     - 0x0000002A
     - [0] hold, [1] predictor enable, [4:2] fixed insertion value used when the predictor is off, [5] sampler enable
   * - 0x008
     - STATUS
     - RO
     - 0
     - [0] core ready (sweep done), [1] idle, [2] time_good, [3] alive, [4] overflow count non-zero
   * - 0x00C
     - TIME
     - RO
     - 0
     - [15:0] current core time, [22:16] armed slot count
   * - 0x010 to 0x01C
     - WINDOW0 to WINDOW3
     - RW
     - 0x100, 0x400, 0x1000, 0x4000
     - [14:0] window length in time counts
   * - 0x020
     - LOOKUPS
     - counter
     - 0
     - accepted lookups
   * - 0x024
     - MISSES
     - counter
     - 0
     - accepted misses
   * - 0x028
     - NO_VICTIM
     - counter
     - 0
     - victims sent with none = 1
   * - 0x02C
     - EXPIRIES
     - counter
     - 0
     - expired timers
   * - 0x030 to 0x03C
     - EST_DROP0 to EST_DROP3
     - counter
     - 0
     - estimator updates dropped by bank
   * - 0x040
     - PRED_DROP
     - counter
     - 0
     - predictor training updates dropped, both banks
   * - 0x044
     - SAMPLE_DROP
     - counter
     - 0
     - sampler events dropped
   * - 0x048
     - PIN_OVERFLOW
     - RO
     - 0
     - [15:0] overflow count
   * - 0x04C
     - UNPIN_ERRORS
     - counter
     - 0
     - unpins that matched nothing
   * - 0x050
     - TIMER_ERRORS
     - counter
     - 0
     - arms and disarms of slots that do not exist
   * - 0x054
     - TIME_JUMPS
     - counter
     - 0
     - time jumps taken
   * - 0x058, 0x05C
     - PIN_ENGINE0, PIN_ENGINE1
     - RO
     - 0
     - bytes of engines 0 to 3 and 4 to 7, pins minus unpins
   * - 0x060
     - PINS_USED
     - RO
     - 0
     - [5:0] pin table entries in use, [15:8] waiting fill clears
   * - 0x100
     - IND_ADDR
     - RW
     - 0
     - [3:0] memory, [15:8] row
   * - 0x104
     - IND_CMD
     - WO
     - 
     - write 1 reads the row into IND_DATA, write 2 writes IND_DATA to the row; reads 0
   * - 0x110 to 0x11C
     - IND_DATA0 to IND_DATA3
     - RW
     - 0
     - row bits 31:0 to 127:96

.. list-table:: Memories reached through IND_ADDR
   :header-rows: 1

   * - Memory
     - Contents
     - Rows
     - Width
   * - 0 to 3
     - estimate bank 0 to 3
     - 256
     - 128
   * - 4 to 7
     - set-state bank 0 to 3
     - 128
     - 64
   * - 8, 9
     - predictor bank 0, 1
     - 256
     - 64
   * - 10
     - sampler history
     - 64
     - 64

An indirect command is carried out only while STATUS.idle is 1, and its write response comes after the memory access.
Otherwise, or for a memory number above 10 or a row beyond the memory, the write to IND_CMD ends with SLVERR and nothing is accessed.
A byte of IND_CMD whose strobe is low counts as 0, and any command other than 1 or 2 ends with SLVERR and accesses nothing.
A read of a 64-bit memory sets IND_DATA2 and IND_DATA3 to 0.
Idle means that CTRL.hold is 1, the core is ready, no lookup is in the pipeline, and the estimator, predictor, sampler and fill-clear queues are empty.
Holding the engine therefore orders every indirect access after all earlier lookups and fills, and no race with the pipeline exists.

Memory contents
---------------

Set state, bank ``set[1:0]``, row ``set[8:2]``, byte ``w`` for way ``w``:

.. list-table::
   :header-rows: 1

   * - Bits of the byte
     - Field
   * - 2:0
     - rrpv, the re-reference prediction value, 7 the most distant
   * - 3
     - valid
   * - 4
     - reuse, set by a hit since insertion
   * - 5
     - pending, a fill is outstanding
   * - 7:6
     - hits, saturating count of hits since insertion

Initial byte: 0x07.

Estimates. For connection ``c`` the index is ``i = c[11:0] ^ c[23:12]`` and the tag is ``c[23:16]``.
The bank is ``i[1:0]``, the row ``i[9:2]``, and the entry ``i[11:10]`` sits at row bits ``32*e+31`` to ``32*e``.
An entry holds tag [7:0], stamp [15:8], reuse distance estimate R [23:16] and traffic estimate T [31:24]. Initial entry: 0.

Predictor. Signature ``s = {class, R[7:3], T[7:3]}`` (14 bits). Bank ``s[0]``, row ``s[8:1]``, counter ``s[13:9]`` at row bits ``2*n+1`` to ``2*n``.
Initial counter: 1 (rows 0x5555_5555_5555_5555).

Sampler history. Only sets with ``set[3:0] == 0`` are sampled (32 sets).
Row ``{set[8:4], way[2]}``, word ``way[1:0]`` at bits ``16*w+15`` to ``16*w``: signature [13:0], reuse [14], valid [15]. Initial: 0.

Engine behaviour
----------------

Lookup processing, in order of acceptance:

#. Estimator. The entry of ``conn`` is read. On a tag match the estimates are filtered (below) and the stamp set to the current epoch.
   On a mismatch the entry is replaced by tag, epoch, R = 248 and T = min(2 × length, 255).
   The epoch is an 8-bit count of the lookups accepted before this one, divided by 64, counted from the core reset (lookup n, counting from 0, sees epoch n/64 modulo 256).
#. Predictor, for a miss. The signature is formed from the new R and T.
   The insertion value is 7, 6, 4 or 2 for counter values 0, 1, 2 or 3, or CTRL[4:2] when CTRL[1] is 0.
#. Victim selector. A way is masked when it is pinned by the pin table or a timer, or pending.
   A hit sets the way's rrpv to 0, sets reuse, and increments hits (saturating at 3). No other way changes.
   A miss picks, among the unmasked ways, the lowest-numbered way that is neither valid nor pending.
   If there is none, it finds the largest rrpv M among the unmasked ways and picks the lowest-numbered unmasked way with rrpv M.
   It then ages the set: every way's rrpv is increased by 7 - M, saturating at 7 (no ageing when an invalid way was picked).
   The picked way gets rrpv = insertion value, valid 0, reuse 0, pending 1, hits 0.
   If every way is masked, or the pin overflow count is non-zero, the victim has none = 1 and the set is unchanged.
#. Sampler, for a sampled set and with CTRL[5] set. A hit to way w whose history entry is valid with reuse 0 sets reuse and increments the predictor counter of the entry's signature (saturating at 3).
   A miss that picks way w first decrements the counter of the old entry if it is valid with reuse 0 (saturating at 0), then writes {valid 1, reuse 0, signature of the miss}.

The back-to-back case needs no stall. A lookup sees the set state written by every earlier lookup, and the estimate entry written by every earlier lookup whose update was not dropped.

Estimator updates are queued 4 deep per bank and are written when the bank's memory port has a cycle that no read uses, the oldest first.
The update of a lookup accepted at edge m joins its bank's queue at edge m+3 and is written no earlier than the cycle that follows.
An update that finds its bank's queue full is dropped and counted in EST_DROP, even when the queue writes its oldest row in that cycle.
So N lookups of one bank in N consecutive cycles, with the queue empty before, drop exactly N - 4 updates.
Predictor training is queued 4 deep per bank in the same way and counted in PRED_DROP, and sampler events queue 4 deep and are counted in SAMPLE_DROP.
A training update is applied by a read of its counter row and a write back at least two cycles later, each in a cycle in which no miss reads its predictor bank.
It waits in the queue, neither dropped nor applied, for as long as misses read its bank in every cycle.
A lookup sees a training update once it is written, and whether an insertion value sees training still in the queue is free.

Estimator filters
-----------------

Both estimates are first-order recursive filters ``y[n] = y[n-1] + a (x[n] - y[n-1])`` on unsigned 8-bit state with an input gain of a power of two and round to nearest.

.. list-table::
   :header-rows: 1

   * - Estimate
     - Input x
     - Format
     - Gain a
     - Update
   * - R, reuse distance
     - d = min(epoch - stamp mod 256, 31), scaled by 8
     - Q5.3
     - 1/4
     - ``R + ((8d - R + 2) >>> 2)``
   * - T, traffic
     - length, scaled by 2 and saturated at 255
     - Q7.1
     - 1/8
     - ``T + ((2 length - T + 4) >>> 3)``

The difference is a signed 10-bit value, ``>>>`` is an arithmetic shift (so rounding is to the nearest, halves upward), and the sum is saturated to 0 to 255.
The derivation of the word lengths is in the estimator note.
