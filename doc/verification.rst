CRE verification plan
=====================

The reference model in ``model/`` is written from the interface specification.
It writes the case files in ``tests/cases/``, and the self-checking testbench in ``tb/`` replays them and checks the block against them and against the rules of the specification.

Case files
----------

Each case ``NAME`` has up to four files, all readable by ``$readmemh``. Their first line is a comment naming the generator.

.. list-table::
   :header-rows: 1

   * - File
     - Word
     - Contents
   * - ``NAME.ops.hex``
     - 64 bits
     - the operations, in order, ending with a zero word
   * - ``NAME.victims.hex``
     - 32 bits
     - bit 16 set and bits 15:0 the expected ``victim_data`` of each miss in order, ending with a zero word
   * - ``NAME.estimates.hex``
     - 128 bits
     - expected estimate rows after the stream, bank 0 rows 0 to 255, then banks 1 to 3
   * - ``NAME.setstate.hex``
     - 64 bits
     - expected set-state rows after the stream, bank 0 rows 0 to 127, then banks 1 to 3

.. list-table:: Operation words
   :header-rows: 1

   * - Bits 63:60
     - Operation
     - Payload
   * - 0
     - end of stream
     -
   * - 1
     - lookup
     - bits 47:0 are ``lookup_data``
   * - 2
     - DMA pin or unpin
     - bits 15:0 are ``dma_data``
   * - 3
     - fill complete
     - bits 15:0 are ``fill_data``
   * - 4
     - timer arm or disarm
     - bits 39:0 are ``timer_data``
   * - 5
     - idle
     - bits 31:0 are a count of cycles with nothing offered
   * - 6
     - register write
     - bits 43:32 address, bits 31:0 data

The testbench starts each case from the core reset, waits for ``lookup_ready``, and then offers the operations in order on their own ports, each in the core cycle after the previous transfer, with every other port idle.
``victim_ready`` is held high and ``time_gray`` stays at 0.
After the end word it waits for every victim, lets 64 cycles pass, sets CTRL.hold, waits for STATUS.idle, and reads every estimate and set-state row through IND_ADDR, IND_CMD and IND_DATA.

The generator keeps each case exact for the model, which works at transaction level:

- no estimate bank is read in more than two of any three consecutive lookups, nor in more than four of any eight, so no update is dropped (the case then checks that EST_DROP reads 0);
- a lookup to a sampled set is followed by at least 20 idle cycles, so every training update has landed before the next insertion value is read;
- a fill complete is followed by at least 4 idle cycles, so its clear is written before the next lookup;
- an unpin or a timer disarm is followed by at least 6 cycles before the next lookup of its set;
- a timer is armed only with ``always`` set and a deadline 0x1000 ahead, so the time plays no part.

A register write is offered on the AXI port, and the next operation follows its write response. The generator leaves at least 16 idle cycles on each side of it.

Pins and arms between lookups follow the protection edge: an operation accepted up to three edges after a miss protects that miss.

Testbench runs
--------------

.. list-table::
   :header-rows: 1

   * - Run
     - What it checks
   * - ``+test=workload``
     - lookups offered in every cycle (hits, misses, back-to-back same-set), fills returned after a random delay of up to several hundred cycles, DMA pins; prints ``FIGURE lookup_rate_pct`` and ``FIGURE victim_latency_max``; no way issued twice before its fill; no pinned way issued
   * - ``+test=bittrue``
     - the estimator case against the model, EST_DROP at 0
   * - ``+test=drops``
     - lookups of one estimate bank in every cycle, checking the exact EST_DROP count, and three predictor training updates that wait in the queue of bank 0 behind a read in every cycle and must all be written (trained rows read back, PRED_DROP at 0)
   * - ``+test=victims``
     - the victim cases against the model (victims and set state)
   * - ``+test=races``
     - pins and arms 0 to 4 cycles after a same-set miss, miss bursts to one set at spacings 1 to 6, a fill clear waiting while its bank is written every cycle, a full pin table, hits that keep one bank busy
   * - ``+test=resets``
     - each reset alone in mid-traffic, the first access after each, all resets at their minimum length together and alone from a random start and in each cycle of an AXI transfer, AXI accesses during the core reset and the sweep
   * - ``+test=time``
     - the time count crossing, jumps, a timebase reset with armed timers, deadlines across the wrap
   * - ``+test=timers``
     - arm, disarm, expiry order, windows, slot errors, arm against expiry of one slot
   * - ``+test=axi``
     - register reset values, write strobes, counters, indirect access and its SLVERR cases

Fill completes outside the rule
-------------------------------

The interface specification (Fill complete) allows a fill complete only for a pending way, once each time the way becomes pending.
Five directed cases of ``+test=races`` offer fill completes for ways that no victim or indirect write made pending, to load the clear table: the sixteen table fills of ``race_busy_bank``, the clears of the two waiting sets in ``merged_fill_entries``, and the fills of ``clear_order_bank``, ``clear_order_banks`` and ``clear_order_free_bank`` (release 1.1 bench).
``pin_table`` has no set-state input, so it takes such a fill complete into the table like any other.
These cases judge the table count, ``fill_ready``, PINS_USED, the order in which clears are written and the victims of sets whose fills keep the rule; the cases themselves read no row that those clears leave.
They stay as written. A bench that kept the rule would load the table with fill completes of transferred victims.
