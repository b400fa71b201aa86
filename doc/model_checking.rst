..
   ===========================================================================
   model_checking.rst  Murphi models of the pipeline and unit messages
   ===========================================================================

============================
Tracery-DWC model checking
============================

The accumulate pipeline of ``dwc_slice`` reads an accumulator at one edge and
writes it back two edges later, while newer commands read the same banks.
Around it, the units of ``tracery_dwc`` exchange events, end-of-frame marks,
READ credits, CLEAR and register accesses across two clocks and two resets.
Both protocols are checked with explicit-state Murphi models before the
pipeline RTL is final. The models are ``model/murphi/slice_pipeline.m`` and
``model/murphi/messages.m``. ``make model`` builds each verifier with Rumur
(Debian package ``rumur``, version 2025.02.02), compiles it with
``cc -O2 -mcx16`` and runs it on 4 threads. It runs outside CI.

Each model is kept at the smallest size at which requests collide. Fields that
a state no longer uses are undefined, so states that differ only in spent
data merge. A read of an undefined field is itself an error in Rumur, which
catches any use of data the model has declared dead.

1. Slice pipeline model
=======================

1.1 Contents
------------

The model follows one accumulator bank through the pipeline of section 5.2 of
the Tracery-DWC specification, one clock edge per rule. Its parts are given in
the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Part
     - As modelled
   * - Command queue
     - Issues EVENT, READ, CLEAR or nothing at every edge, at every spacing
       that the queue allows. An EVENT chooses a word or a masked tap and an
       addend for each pair. A READ chooses a word of this bank or another
       bank.
   * - Pipeline registers
     - Edges 0 to 4. Pair 1 is written as a command leaves edge 4, so no
       register holds edge 5.
   * - Memory
     - 1R1W, 2 words of 2 pairs. A read of any other word returns its
       stored data, and a read of the word written at the same edge returns a
       garbage value that never equals real data.
   * - Hazard register
     - Address, write enable and data of the write at each edge. The operand
       mux selects it when the write enable is set and the address equals the
       read address.
   * - Clear sweep
     - Starts at the CLEAR's edge 4 and writes one word per edge through the
       write port.
   * - Ghost
     - A copy of every accumulator, updated when the command is issued. Each
       command carries the value it must write or return.

1.2 Size and spacing
--------------------

The size of the model is given in the following table. The quiet period after
a CLEAR is the slice port's 130 cycles scaled to 4 words, that is the sweep
plus the same 2 cycles.

===========================================  =====================
Item                                         Value
===========================================  =====================
Words in the bank                            2, of 2 pairs each
Accumulator arithmetic                       modulo 3
EVENT addend per pair                        1 or 2
EVENT to any command, edge 0 to edge 0       2 cycles
READ to READ in another bank                 1 cycle
READ to READ in the same bank                2 cycles
CLEAR to next command                        6 cycles
===========================================  =====================

1.3 Checks
----------

The model checks the properties in the following table.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Property
     - Check
   * - Ownership
     - At most one read on the read port and one write on the write port at
       each edge, the clear sweep included.
   * - Data
     - After every write, the accumulator equals the value its ghost had when
       the writing command was issued. No garbage is ever written. With the
       pipeline empty, every accumulator equals its ghost.
   * - Order
     - A READ returns, for each pair, the ghost value of its word at the
       READ's edge 0, including an EVENT issued two cycles earlier.
   * - Deadlock
     - From every state an EVENT can still be issued (a Rumur liveness
       property), and no state is stuck.

1.4 What it leaves out
----------------------

The other eight banks are not modelled. A command for another bank only
occupies its place in the spacing, so every collision between two commands
in one bank is covered, but no interaction between banks is. Weights and
deltas are folded into one addend per pair, so the multipliers, the weight
select and the tap address generation are outside the model, and so are the
channel buffer and the requantizers. Reset is not modelled. The run starts
with the pipeline empty after the reset CLEAR.

1.5 Decisions
-------------

The model fixes the following points that the plan leaves open.

* A masked tap does not read either. Its write slot still carries its word
  address into the hazard register with the write enable at 0, so the model
  shows that the compare must include the write enable.
* The clear sweep writes word ``i`` of every bank at the CLEAR's edge
  ``4 + i`` and reads nothing. An EVENT two cycles before the CLEAR writes its
  last pair at edge 5 of its own, which is edge 3 of the CLEAR, so the sweep
  never meets it.
* READs to one bank need only 2 cycles between them, because a READ uses the
  read port at edges 2 and 3. The queue's READs of consecutive positions are
  at least 3 cycles apart in any one bank.

2. Message model
================

2.1 Contents
------------

The model follows the messages between the units of ``tracery_dwc`` and its
two reset domains. Each unit is a state machine, and a message that arrives
in a state that does not expect it fails an assertion. The units are given
in the following table.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - Unit
     - As modelled
   * - Delta encoder
     - Counts positions, keeps one reference bit per position, pushes an entry
       with an event, an end-of-frame mark or both. ``in_last`` at any count
       ends the frame. Clears its references on a message from the queue and
       answers when done.
   * - Event queue
     - FIFO of entries. Issues EVENTs, turns an end-of-frame mark into a
       readout, issues the readout's READs against gather credits, and runs
       every CLEAR as a command to the slices plus a message to the encoder.
   * - Slices
     - One accumulator bit per position. Commands arrive on the same cycle in
       all slices, and the clear sweep ends with a message to the queue.
   * - Gather
     - Result FIFO, output stream with a free ``out_ready``, and one credit
       back to the queue for every beat.
   * - Core registers
     - ``CTRL.ENABLE``, a WEIGHT register standing for every configuration
       register, the weight-written flag, and the CLEAR in progress. Refuses
       writes as section 3.2 of the Tracery-DWC interface specification
       states.
   * - Bridge
     - Four-phase request and acknowledge. The APB half sends a request,
       waits for the acknowledge, drops the request and waits for the
       acknowledge to fall. Each direction and the core's reset state cross
       through a two-flop synchronizer clocked by its own edge rule.
   * - Environment
     - An APB master with one access at a time (CTRL with any ENABLE and
       CLEAR, WEIGHT, or a read), an input source with free data and
       ``in_last``, and ``rst_n`` and ``presetn`` asserted at any time and
       held for at least 4 ``pclk`` edges.

2.2 Size and timing
-------------------

The size of the model is given in the following table. The clocks are
independent rules, so every order of ``clk`` and ``pclk`` edges is explored,
which includes a synchronizer that captures a change one edge late.

===========================================  =====================
Item                                         Value
===========================================  =====================
Positions in a frame                         2
Event queue depth                            2 entries
Gather credits                               2
Data                                         1 bit per position
``clk`` edges between two ``pclk`` edges     at least 1
Minimum reset length, either reset           4 ``pclk`` edges
===========================================  =====================

Two positions are the fewest at which an ``in_last`` can come early. Two
queue entries let the encoder push while an entry waits, and two credits let
a result arrive while a beat leaves. The real clock ratio is 10. The model
needs only ``clk`` no slower than ``pclk``.

2.3 Checks
----------

The model checks the properties in the following table.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Property
     - Check
   * - APB access effect
     - The core takes each request at most once, and never one that the APB
       half has already answered. An OKAY answer means the core took the
       access. A SLVERR answer means it refused it or never saw it, or took
       it just before a core reset that undid it.
   * - Refused writes
     - A refused write changes no register and starts no CLEAR. A weight
       write that is taken finds the queue empty and no frame in progress.
   * - Frames after a core reset
     - Output beats leave in position order from position 0 after every core
       reset, and only from frames whose end came after that reset.
   * - References and accumulators
     - Every CLEAR ends with each accumulator equal to its reference. Every
       EVENT finds its accumulator at the old reference, and every READ finds
       the value the references had at that frame's end.
   * - Unexpected messages
     - A CLEAR request while the engine works, a command during the clear
       sweep, a result with no room, a credit with no READ outstanding, an
       acknowledge with no request, or a second clear answer.
   * - Busy
     - Work anywhere in the engine implies busy, and busy counts open frames
       from their first accepted input to their last output beat.
   * - Deadlock
     - Once the environment goes quiet (no new reset or access, and a source
       that sends only transfers with ``in_last``), every state reaches one in
       which the engine is idle and the last access is answered.

2.4 What it leaves out
----------------------

Cycle timing inside the core is not modelled. The encoder's two-cycle hold of
``in_ready`` after an early ``in_last`` and its reference memory pipeline are
outside both models and rest on ``+test=framing``. The event spacing belongs
to the slice pipeline model. FRAME_DONE, FRAME_ERROR, ``irq``, the local
registers and read data are left out. THRESHOLD, BIAS, MULT and SHIFT behave
like WEIGHT except that they start no CLEAR. Each reset synchronizer is
folded into the moment its domain enters or leaves reset.

2.5 Decisions
-------------

The model fixes the following points.

* The CORE_RESET synchronizer in the ``pclk`` domain is set to 1 by an APB
  reset. The counterexample of section 4.2 shows the failure with 0.
* The bridge's request data and the core's response (``apb_slverr`` and read
  data) have no reset. They are held while the request or acknowledge is
  high, so an access that the core took just before either reset still
  answers with its own outcome.
* The APB half answers SLVERR without a request while it sees the core in
  reset, and in its wait for the acknowledge it gives the acknowledge
  priority over the core's reset state.
* A CLEAR counts as running from the register write that starts it until both
  the slices and the encoder have answered, and ``in_ready`` is low for all of
  that time.
* Busy is a count of open frames. Frames without events leave only an
  end-of-frame mark each, so several can be open at once. The model checks
  that the count never exceeds the queue depth plus 2, which is 10 in the
  design.

3. Results
==========

The results of ``make model`` are given in the following table. Times are
those the verifiers report on 4 threads of an AMD EPYC host.

==========================  ============  =============  ======  ==============
Model                       States        Rules fired    Time    Verdict
==========================  ============  =============  ======  ==============
``slice_pipeline``          348,381       1,722,495      12 s    no error
``slice_pipeline``, DR-1    145           164            0 s     counterexample
``messages``                8,689,278     47,324,755     112 s   no error
==========================  ============  =============  ======  ==============

The DR-1 configuration stops at its first error, so its counts change a
little from run to run as the threads race. The message model runs past the
one-minute aim but well inside five minutes. The search alone takes 14 s,
and the rest proves the liveness property over the quiet states. One queue entry and one credit bring it to 18 s, but then
no push meets a waiting entry and no result meets a leaving beat, so the
model keeps two of each.

4. Counterexamples
==================

4.1 EVENT and READ one cycle apart
----------------------------------

The DR-1 configuration sets ``EVENT_READ_GAP`` to 1, and ``make model``
expects it to fail. Its shortest counterexample is given in the following
table, by issue cycle.

=====  ===========================  ==========================================
Cycle  Command issued               Read port at this edge
=====  ===========================  ==========================================
0      EVENT, word 1                idle
1      READ, word 0, this bank      idle
2      EVENT, word 0                EVENT of cycle 0 reads word 1, pair 0
3      READ, word 0, this bank      EVENT of cycle 0 reads word 1, pair 1, and
                                    READ of cycle 1 reads word 0, pair 0
=====  ===========================  ==========================================

The check that fails is "two reads on the read port at one edge". The
commands of cycles 2 and 3 play no part. With both commands in one bank, the
READ's stale read of a word that the EVENT has not yet written always comes
with this collision, so ownership fails first. The bench case is
``+test=sparse``.

4.2 Both resets, APB reset released first
-----------------------------------------

The first version of the model reset the CORE_RESET synchronizer to 0. Its
counterexample is given in the following table.

=====  ======================================================================
Step   Event
=====  ======================================================================
1      ``rst_n`` and ``presetn`` fall together, and both are held 4 ``pclk``
       edges
2      ``presetn`` rises while the core is still in reset. The CORE_RESET
       synchronizer starts from 0 and captures 1 at the next edge.
3      ``rst_n`` rises, and the master starts a CTRL write
4      The APB half still shows the core running, so it sends the request
5      The core takes the write and raises the acknowledge
6      The 1 captured in step 2 reaches the APB half before the acknowledge
       does, and it answers SLVERR
=====  ======================================================================

The check that fails is "SLVERR for an access that took effect". With the
synchronizer reset to 1 the model passes. The bench case is
``+test=both_resets``: both resets together, ``presetn`` released first, a
CTRL write in the first ``pclk`` cycle after it, and ``rst_n`` released within
the next two ``pclk`` cycles. A SLVERR answer must leave CTRL unchanged.

4.3 Checks confirmed on edited copies
-------------------------------------

Each check was also shown to fail when the design rule it protects is
removed from a copy of the model. The copies are not kept. Each edit, the
check that failed and the bench case are given in the following table.

.. list-table::
   :header-rows: 1
   :widths: 40 35 25

   * - Edit
     - Failing check
     - Bench case
   * - Hazard compare without the write enable
     - read of the masked tap's undefined sum
     - ``+test=sparse``
   * - No forwarding
     - READ missed an earlier EVENT
     - ``+test=sparse``
   * - Quiet period after CLEAR of 3 cycles
     - two writes on the write port at one edge
     - ``+test=config``
   * - Same-bank READs 1 cycle apart
     - two reads on the read port at one edge
     - slice port only
   * - CLEAR leaves the encoder references
     - accumulators and references disagree after CLEAR
     - ``+test=config``
   * - Early ``in_last`` ends the input frame but queues no end-of-frame mark
     - open frame count overflows, because those frames are never read out
     - ``+test=framing``
   * - ``rst_n`` held for 2 ``pclk`` edges
     - core took one request twice
     - ``+test=core_reset``
   * - ``in_ready`` ignores a CLEAR that is accepted but not yet issued
     - CLEAR requested while the engine works
     - ``+test=config``

A quiet period of 4 cycles (the sweep length) and a core reset of 3 ``pclk``
edges both pass, so the specified 130 cycles and 4 ``pclk`` periods each hold
a margin of about one step. No counterexample was found for an APB reset
alone. ``+test=apb_reset`` covers its one delicate case, an APB reset while
the core holds a request that it has not yet taken.

5. Facts for the specification
==============================

The models rely on the following facts, which the Tracery-DWC interface
specification and the Tracery-DWC specification must state.

* Two READs to output positions in the same bank must be at least 2 cycles
  apart at the slice port. Consecutive positions always lie in different
  banks.
* The CLEAR sweep writes word ``i`` of every bank at edge ``4 + i`` and reads
  nothing. A masked tap neither reads, writes nor forwards.
* A CLEAR runs from the register write that starts it, and ``in_ready`` is 0
  from that write until the accumulators and references are both zero.
* After ``presetn`` rises, STATUS.CORE_RESET reads 1 for up to 3 ``pclk``
  cycles even if the core is running, and accesses to core and slice
  registers in that time end with ``apb_slverr`` and no effect.
* An access answered OKAY took effect exactly once. An access answered with
  ``apb_slverr`` took no effect, except a write that the core took just
  before a core reset, which that reset undoes.
* The bridge's request data and the core's response registers have no reset
  and are held while the request or acknowledge is high.
* The bridge needs ``clk`` no slower than ``pclk`` and each reset held for 3
  ``pclk`` periods, of which the specified 4 leave one spare.
