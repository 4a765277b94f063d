Protocol models
===============

Two Murphi models check the protocols of the bin sorter and of the merge
against the rules in the Tarazed-EOC interface (sections "Bins and drop
rules", "Read order and flow control", "sort_done", "Clock gating" and
"Merge order"). The release and merge model follows two partitions and the
top's merge as independent agents that exchange words and credits. The
sorter pipeline model follows one partition's write and read pipelines
cycle by cycle, with every register, the bin count table and the contents of
both SRAM banks. Rumur checks both models exhaustively at a reduced size.

Running the models
------------------

Install the checker with ``apt-get install rumur``. Then run::

    make model                        # both models as specified
    bash scripts/run_models.sh --faults   # every deliberate fault

The script generates C from each model with Rumur, compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads with a limit of 300 s. Generated
files and logs are placed in ``build/murphi/``. A run prints the progress of
the checker every 15 s and one PASS or FAIL line per model. It fails when a
check fails, when a cover point is never reached, and when the limit is hit.

Release and merge model
-----------------------

Each partition holds a ring of bins with a count and a bin tag per ring
entry, the drain pointer D, a read slot register, the credit counter and its
own ``sort_done`` register. A hit is checked against C and D and dropped as
late, early or full, or stored, in one step. The read engine issues one word
per credit from the bin at D once D is before C, skips empty closed bins and
moves D to C when the partition stores nothing. Issued words wait in the read
pipeline, then pass the output register and a register stage into the top's
receive FIFO. The top returns one credit per popped word through a credit
channel.

``sort_done`` is formed as the bin of the oldest word still in the read
pipeline, or D when there is none. A word carries its own bin as
``sort_done``. A new ``sort_done`` reaches the receiver at once while no word
is in the stage, and together with the word otherwise, so that it never
overtakes a word. The merge keeps, for each partition q, L_q = the bin at the
head of its receive FIFO, or its last ``sort_done`` when the FIFO is empty.
It pops partition p only when p's head bin is not after any other L_q.

The root clock gate opens with a hit and closes at any time once the
partition holds nothing. The gated part contains the hit check, the read
engine and the output register. The credit counter, D and ``sort_done``
stay on the free clock.

============================  ==========================================
Size                          Value
============================  ==========================================
Partitions                    2 (symmetric)
Ring                          4 bins of 2 slots
Credits and receive FIFO      2 words per partition
Window                        1 bin
Time                          at most 3 bins ahead of the merge pointer
Hits                          one bin late, or in one of the two open bins
============================  ==========================================

Checks:

============================================  ==============================================
Check                                         Fails when
============================================  ==============================================
credits conserved                             a credit is lost or made up anywhere in the loop
every accepted word held exactly once         a word is lost or duplicated
word delivered that was never accepted,       the merge pops a word twice, out of slot order,
word duplicated or out of slot order          or one that was never stored
merge output bin out of order                 the merge pops a bin after some partition's L_q
merge pointer moved backward                  the smallest L_q decreases
word behind sort_done                         a word reaches the top behind a promised bin
word arrives at a full receive FIFO           more words are in flight than the FIFO holds
credit arrives at a full counter              a credit is returned twice
sort_done never past a word still to leave    ``sort_done`` passes a bin with a word in the read pipeline
ring entry holds another bin                  two bins share a ring entry
deadlock                                      no rule can fire after hits stop (see below)
============================================  ==============================================

Sorter pipeline model
---------------------

The model steps one clock edge at a time. At each edge a hit can enter W1,
time can advance by one bin and the top can return a credit. The hit is
checked in W1 against C and D (late before C or D, early 4 or more bins
after D). W2 reads the count table, drops a full bin, increments the count
and loads the write register with bank = bin parity and row
{bin/2, slot}. The SRAM writes at the next edge.

The read engine uses C_read, which is C delayed by 3 cycles. In each cycle
it either moves D to C_read (nothing stored and W1 and W2 empty), or moves D
past an empty bin at D, or issues a read when D is before C_read, the slot
register is below the count and a credit is available. The read of the last
slot clears the count and moves D in the same cycle. A move past an empty or
fully read bin goes to the first later bin that holds words or is not
before C_read, at most 3 bins on, or to any nearer bin. The nearer bins
cover the RTL's look-ahead, whose target is 3 cycles old. A credit counts as available
in the cycle after ``sort_credit``, so that the read address register loads
at the edge after the credit is seen. The read passes R0, the SRAM sample,
the data register and the output register. ``sort_done`` is loaded with the
bin of the first word in the data register, the SRAM sample or R0, or D when
all three are empty.

Each SRAM row holds the bin of the word written there and is cleared when it
is read. A read of an empty row or of another bin's word is therefore a data
error, and a write into a row that still holds a word is a lost word.

============================  ==========================================
Size                          Value
============================  ==========================================
Partitions                    1
Ring                          4 bins of 2 slots, 2 banks of 4 rows
Credits                       2
Window                        1 bin, C_read 3 cycles behind C
Time                          at most one bin per cycle, at most 3 bins
                              ahead of ``sort_done``
Hits                          at most one per cycle, in bins C-1, C or C+2
============================  ==========================================

Checks:

====================================================  ==============================================
Check                                                 Fails when
====================================================  ==============================================
read and write of one SRAM address in one cycle       port A and port B meet on one address
read of an address that holds no word                 a row is read before its write or read twice
word read from another bin                            a read returns data that is not its bin's
write over a word not yet read                        a row is reused before its word left
bin count cleared and counted in one cycle            W2 and the read engine both change one count
word out of bin order, word out of slot order,        words leave the output register out of order,
bin starts past its first slot                        or a slot is skipped
sort_done moved backward                              ``sort_done`` decreases
sort_done equals the bin of the word on the port      ``sort_done`` differs from ``sort_word``'s bin
sort_done never past a word still to leave            ``sort_done`` passes a word in the pipeline or W2
stored words lie in their own bin                     an SRAM row holds a bin outside D to D+3
drain pointer never passes closing                    D passes C_read, or C_read passes C
credits conserved                                     a credit is lost or made up
deadlock                                              no edge changes the state after hits stop
====================================================  ==============================================

Deadlock check
--------------

Both models carry a flag that stops new hits for good, which the checker
may set in any state. After that, every rule but time moves a word, a credit
or a pointer forward a bounded number of times, and time is held within 3
bins of the merge pointer (or of ``sort_done``). Every path therefore ends
in a drained state, where time runs on, or in a state where nothing can
change. The checker reports the second kind as a deadlock (``stuck`` in the
release and merge model, ``stuttering`` in the sorter pipeline model, where
the clock rule always fires). A cover point confirms that the drained state
is reached.

Decisions made to write the models
----------------------------------

The following points are not fixed by the interface document. The models
take the choice given here, and the RTL must do the same.

- The jump of D when the partition stores nothing goes to C_read, like
  every other decision of the read engine. The interface document says that
  D moves to C.
- The jump also waits while W1 or W2 holds a hit. With the jump going to
  C_read this guard is redundant (a variant without it passes with 3,572,128
  states). A jump to the undelayed C needs the guard, because a hit in W2
  whose bin has just closed would otherwise be stored behind D.
- A credit registered at the input is available to the read engine in the
  same cycle, which the stated latency from ``sort_credit`` to the read
  address register requires.
- ``sort_done`` is formed from the current D, so it follows D one cycle
  late. It never runs ahead of a word.
- A new ``sort_done`` value without a word must never overtake a word still
  on the way to the receiver. In the RTL this holds because both use the
  same registered stages.
- The merge pops a word only when its bin equals the smallest L_q, with L_q
  as defined above. A partition with an empty receive FIFO holds the merge
  back through its ``sort_done``.
- The receive FIFO holds at least as many words as the partition has
  credits.
- The drain pointer's idle jump runs on the free clock. With it on the
  gated clock an idle partition's ``sort_done`` stops and the merge with it.

What the models leave out
-------------------------

Both models leave out the columns, the EOCs and the arbiter, TOT and pixel
fields, configuration changes and the bin width, resets and the validity of
``time_now``, event pulses and counters, time markers, the packer, the frame
FIFO and scan.

The release and merge model has two partitions in place of four, and steps
of arbitrary length in place of clock cycles, so the exact gate timing (the
gate closing one cycle after the partition empties) and the credit loop
length are covered by every possible order of events rather than modelled.
Consecutive ``sort_done`` values with no word between them are merged in the
stage to the top. Time is held within 3 bins of the merge pointer and hits
are never ahead of time, so an early drop cannot happen there. The sorter
pipeline model covers the early rule.

The sorter pipeline model has no clock gate. It lets time advance by a bin
in any cycle, faster than the real 2.875 cycles a tick, which only adds
behaviour. Hits never fall in bin C+1, which behaves like bin C one bin
later. Credits return at any time after their word left, with no fixed loop
length.

Results
-------

Neither model finds a counterexample in the protocol as specified.

=================  =============  ==============  ===============
Model              States         Rules fired     Checker time
=================  =============  ==============  ===============
release_merge      10,181,528     70,064,348      176 to 190 s
sorter_pipeline    3,675,200      58,744,240      146 s
=================  =============  ==============  ===============

Times are on 4 threads of a shared machine with 15 cores. The release and
merge model uses about two thirds of the 300 s limit, so a heavily loaded
machine can push it into a time-out, which counts as a failure.

Deliberate faults
-----------------

Each fault is switched on by a constant at the top of its model, which
``--faults`` sets with ``sed``. A fault passes when the checker reports an
error, and the script prints the check that fired. With 4 threads the first
error found can differ from run to run (the sorter pipeline with
FAULT_NO_CLOSE_DELAY may stop on the count check as well). The table gives
the check that the shortest counterexample trips. Every fault is caught, and
every counterexample was turned into a bench case in ``tests/cases``.

==================  ========================  ===========================================  ================================================  ======================================
Model               Fault                     Change                                       Check that fails                                  Bench case
==================  ========================  ===========================================  ================================================  ======================================
release_merge       FAULT_DONE_AT_ISSUE       ``sort_done`` taken from D at read issue     sort_done never past a word still to leave        murphi_done_after_last_word.txt
release_merge       FAULT_GATED_CREDIT        credit counter behind the clock gate         credits conserved                                 murphi_credit_while_gated.txt
release_merge       FAULT_GATED_POINTERS      idle jump of D only while the clock runs     deadlock                                          murphi_idle_partition_done.txt
release_merge       FAULT_SHALLOW_FIFO        receive FIFO one word short of the credits   word arrives at a full receive FIFO               murphi_receive_fifo_depth.txt
release_merge       FAULT_MERGE_HEADS_ONLY    merge ignores partitions with empty FIFOs    merge output bin out of order                     murphi_merge_waits_for_sort_done.txt
sorter_pipeline     FAULT_DONE_AT_ISSUE       ``sort_done`` taken from D at read issue     sort_done never past a word still to leave        murphi_done_after_last_word.txt
sorter_pipeline     FAULT_NO_CLOSE_DELAY      read side uses C without the 3-cycle delay   stored words lie in their own bin                 murphi_write_before_close_read.txt
sorter_pipeline     FAULT_EARLY_PAST_RING     early limit one bin past the ring            bin count cleared and counted in one cycle        murphi_ring_reuse_at_drain.txt
sorter_pipeline     FAULT_NO_EMPTY_SKIP       no skip of empty closed bins                 deadlock                                          murphi_empty_bin_skip.txt
sorter_pipeline     FAULT_LEAP_PAST_STOP      D moves one bin past the first stop          drain pointer never passes closing                murphi_leap_past_stop.txt
==================  ========================  ===========================================  ================================================  ======================================

The counterexamples are short:

- ``sort_done`` from D at read issue. The read of the only word of bin 1
  moves D to 2, and ``sort_done`` shows 2 while the word is still in the read
  pipeline. At the top the other partition's bin 2 words could then leave
  first.
- Credit counter behind the gate. One word is read and sent, the partition
  empties and gates, and the credit for the word arrives while the clock is
  stopped. After as many such bursts as there are credits, the partition can
  read nothing.
- Idle jump on the gated clock. Both partitions are idle and gated, so
  their D and ``sort_done`` stay put while time runs on, and the merge
  pointer stops. Any word of another partition would then wait for ever.
- Shallow receive FIFO. Partition 0 reads both words of bin 3 with its two
  credits while the merge still waits, and the second word finds the FIFO
  full.
- Merge on heads only. Both partitions store a word in bin 2. Partition 0's
  word reaches the top first and is popped while partition 1 still shows
  ``sort_done`` = 1.
- No C delay. A hit for bin b passes W1 while C = b. At the next edge C
  becomes b+1 while the hit is in W2. In the cycle after, the read engine
  sees a count of 0 and skips bin b, and the count is incremented at the
  same edge. The word is
  stored behind D and never read.
- Early limit past the ring. With D = 1 and time at bin 3, hits for bin 5
  are accepted into ring entry 1. The read engine takes bin 5's first word
  as bin 1's and clears the count that the second hit increments in the
  same cycle.
- No empty-bin skip. Two hits are stored in bin 3 while bins 1 and 2 are
  empty, and D stays at 1.
- Move one bin past the first stop. A hit is stored ahead of time while
  bin 1 is closed and empty and C_read is 2. D leaves bin 1 for bin 3, past
  C_read, so a hit for bin 2 would be dropped as late.
