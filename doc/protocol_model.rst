.. ============================================================
.. protocol_model.rst  Model checks of the tile return protocol
.. ============================================================

==============================
WDC Tile Protocol Model Checks
==============================

1 Design
========

The top returns tiles to each cluster in request order while the engines
finish out of order and share their reorder slots among all clusters. The
request, dispatch, release and return protocol that does this is checked
in Murphi before the scheduler RTL is written. Two models are kept in
``model/murphi``.

* ``wdc_protocol.m`` describes the protocol as messages between the
  clusters, the scheduler, the engines and the return paths. Every
  message can be delayed for any time, and a message that its receiver
  does not expect in its present state is an error.
* ``wdc_scheduler.m`` describes the scheduler pipeline, the engines' slot
  logic and the return paths cycle by cycle, with the tables of the top.

Both models are the smallest system in which requests collide: two
clusters, two engines and two reorder slots per engine. Two clusters then
compete for one engine, and one cluster spreads its tiles over two
engines that can finish in either order.

The protocol is the one of WDC Interface, section 3. The top owns slot
allocation and dispatches only into free slots. The engine raises
``sts_done`` for a slot when its tile is complete. The return path of the
cluster pulls the beats of the tile at the head of its order queue with
``rel_beat``, one request per beat, within its credits. The top frees the
slot when the last beat has arrived. A cluster holds at most its share of
the slots, the slots divided by the clusters,
and no two engines deliver to one cluster in the same cycle. A memory
test request closes the request ports and waits until the block is empty.

2 Message-level model
=====================

2.1 Contents
------------

The following table lists the agents of the model and the state that each
holds.

+---------------+-----------------------------------------------------------+
| Agent         | State                                                     |
+===============+===========================================================+
| Cluster       | Next request tag, next expected beat                      |
+---------------+-----------------------------------------------------------+
| Request port  | Queue of two requests                                     |
+---------------+-----------------------------------------------------------+
| Scheduler     | Slot table (free, busy, draining, owner), order queue per |
|               | cluster, copy of ``sts_done`` per slot                    |
+---------------+-----------------------------------------------------------+
| Return path   | Beats requested and received for the head tile, credits,  |
|               | port buffer of two beats                                  |
+---------------+-----------------------------------------------------------+
| Channels      | Dispatch per engine (in order), ``rel_beat`` per slot,    |
|               | return beats per engine (in order)                        |
+---------------+-----------------------------------------------------------+
| Engine        | Per slot: empty, queued or done, tile, beats sent, beat   |
|               | requests pending. Held slots in dispatch order            |
+---------------+-----------------------------------------------------------+
| Memory test   | Off, draining or running                                  |
+---------------+-----------------------------------------------------------+

Any free slot may be chosen at dispatch, which covers the least-loaded
choice of the scheduler. An engine completes its tiles in dispatch order.
The return streamer serves any slot with a pending request. The top's copy
of ``sts_done`` falls at any time after the engine's level falls. Its rise
is taken at once, because a later rise is covered by the return path's
freedom to wait.

2.2 Size
--------

The model runs with the sizes below.

+----------------------------+-------+----------------------------+
| Quantity                   | Model | Design                     |
+============================+=======+============================+
| Clusters                   | 2     | 4                          |
+----------------------------+-------+----------------------------+
| Engines                    | 2     | 8                          |
+----------------------------+-------+----------------------------+
| Reorder slots per engine   | 2     | 4                          |
+----------------------------+-------+----------------------------+
| Slots per cluster (cap)    | 2     | 8                          |
+----------------------------+-------+----------------------------+
| Order queue entries        | 2     | 8                          |
+----------------------------+-------+----------------------------+
| Request port queue         | 2     | 2                          |
+----------------------------+-------+----------------------------+
| Beats per tile             | 2     | 64                         |
+----------------------------+-------+----------------------------+
| Return credits per cluster | 2     | set by the return path     |
+----------------------------+-------+----------------------------+

The cap is the design's share of the slots divided by the clusters, which
is half of them at two clusters and a quarter at four. Two beats
per tile keep a first and a last beat, which is all that the release and
free rules distinguish. Tags are counted modulo 8 and kept relative to the
next tile that the cluster expects, so that states that differ only by a
tag offset are stored once. Engines and slots are symmetric and are
declared as scalar sets.

3 Cycle-level scheduler model
=============================

3.1 Pipeline
------------

The model has one rule per clock cycle, which writes every register from
the state before the edge. The following table gives the registers that a
request passes up to its engine, by cycle.

+-------+----------------------------------+-----------------------------------+
| Cycle | Register or step                 | Notes                             |
+=======+==================================+===================================+
| 0     | Request port queue               | ``req_ready`` is the queue count  |
|       |                                  | below two. No bypass of a pop     |
+-------+----------------------------------+-----------------------------------+
| 1     | Arbitration, slot table and      | Round robin over clusters with a  |
|       | order queue written              | request and fewer than CAP slots. |
|       |                                  | Least-loaded engine with a free   |
|       |                                  | slot, lowest engine and slot on a |
|       |                                  | tie                               |
+-------+----------------------------------+-----------------------------------+
| 2     | Dispatch register                | Top                               |
+-------+----------------------------------+-----------------------------------+
| 3     | Engine input register            |                                   |
+-------+----------------------------------+-----------------------------------+
| 4     | Slot queued in the engine        | Decode ends after one or more     |
|       |                                  | cycles, oldest tile first         |
+-------+----------------------------------+-----------------------------------+

The next table gives the stages of the release in order. Each stage is
one register.

+---------------------------------------+-----------------------------------+
| Stage                                 | Notes                             |
+=======================================+===================================+
| ``sts_done`` output register (engine) | Follows the slot state            |
+---------------------------------------+-----------------------------------+
| ``sts_done`` input register (top)     | Read by the return path           |
+---------------------------------------+-----------------------------------+
| ``rel_beat`` register                 | One request a cycle per return    |
|                                       | path, within credits              |
+---------------------------------------+-----------------------------------+
| Pending count of the slot (engine)    |                                   |
+---------------------------------------+-----------------------------------+
| Read register                         | Round robin over slots with       |
|                                       | pending requests. The slot state  |
|                                       | leaves done with the last read    |
+---------------------------------------+-----------------------------------+
| Engine output register                |                                   |
+---------------------------------------+-----------------------------------+
| Midway register of the AND-OR bus     | The slot table gives the cluster  |
+---------------------------------------+-----------------------------------+
| Port buffer                           | The last beat frees the slot and  |
|                                       | pops the order queue              |
+---------------------------------------+-----------------------------------+

3.2 Environment
---------------

A cluster presents a request in every cycle until it stops requesting,
which it may do in any cycle. ``ret_ready`` and the end of each decode are
free in every cycle. A memory test request and the end of a memory test
can come between any two cycles. Once both clusters have stopped, every
input is fixed to the most helpful value, so that a state which the clock
leaves unchanged with a request outstanding is a deadlock. Cluster 0 can
be frozen, so that it never takes a return beat.

3.3 Runs
--------

The full model does not finish within five minutes, so it is run in the
three settings below. Each leaves out something, and another run covers
most of it.

+------------------+---------+-------------+-------+-------------------------+
| Run              | Credits | Reorder     | Depth | Memory test             |
|                  |         | write stall |       |                         |
+==================+=========+=============+=======+=========================+
| scheduler        | 1       | no          | all   | yes                     |
+------------------+---------+-------------+-------+-------------------------+
| scheduler-stall  | 2       | yes         | 50    | no                      |
+------------------+---------+-------------+-------+-------------------------+
| scheduler-frozen | 2       | yes         | all   | no (never drains)       |
+------------------+---------+-------------+-------+-------------------------+

The ``scheduler-stall`` run explores every state within 50 cycles of
reset, which covers about four generations of tiles through each slot.
With one credit, a cluster has at most one beat in flight, so the bus
check of the ``scheduler`` run is met by construction. That check is made
with two credits in the ``scheduler-stall`` run and in the message-level
model.

4 Properties
============

The following table lists the properties and how each model checks them.

+------------------+---------------------------------------+-----------+-----------+
| Property         | Check                                 | Message   | Cycle     |
+==================+=======================================+===========+===========+
| Ownership        | An occupied engine slot is busy in    | Invariant | Invariant |
|                  | the slot table with the same owner.   |           |           |
|                  | A dispatch finds its slot empty       |           |           |
+------------------+---------------------------------------+-----------+-----------+
| Cap              | A cluster holds at most CAP slots.    | Assertion | Invariant |
|                  | The order queue never overflows       |           |           |
+------------------+---------------------------------------+-----------+-----------+
| Data             | Every beat carries its tile and beat  | Assertion | Assertion |
|                  | number. The cluster checks that the   |           |           |
|                  | tile is its own, the beat number and  |           |           |
|                  | the last flag                         |           |           |
+------------------+---------------------------------------+-----------+-----------+
| Order            | Tiles return in request order         | Assertion | Assertion |
+------------------+---------------------------------------+-----------+-----------+
| Duplication      | No beat without an outstanding        | Assertion | Assertion |
|                  | request, no beat that was not asked   |           |           |
|                  | for, no ``rel_beat`` past the last    |           |           |
|                  | beat                                  |           |           |
+------------------+---------------------------------------+-----------+-----------+
| Release          | ``rel_beat`` only for a slot that is  | Assertion | Assertion |
|                  | done                                  |           |           |
+------------------+---------------------------------------+-----------+-----------+
| Return bus       | One tile in flight per cluster.       | Invariant | Assertion |
|                  | Never two engines to one cluster in   |           |           |
|                  | the same cycle                        |           |           |
+------------------+---------------------------------------+-----------+-----------+
| Credits          | The port buffer never overflows       | Invariant | Assertion |
+------------------+---------------------------------------+-----------+-----------+
| Status timing    | The top's ``sts_done`` is low when    |           | Assertion |
|                  | the last beat of the slot arrives     |           |           |
+------------------+---------------------------------------+-----------+-----------+
| Memory test      | No tile, dispatch or beat in an engine| Assertion | Assertion |
|                  | when the test starts, no dispatch     |           |           |
|                  | while it runs                         |           |           |
+------------------+---------------------------------------+-----------+-----------+
| Loss, deadlock   | Once the clusters stop, every request | Stuck     | Stuttering|
|                  | returns                               | state     | state     |
+------------------+---------------------------------------+-----------+-----------+
| Stalled cluster  | With cluster 0 frozen, every request  | Stuck     | Stuttering|
|                  | of cluster 1 returns                  | state     | state     |
+------------------+---------------------------------------+-----------+-----------+

In the message-level model, once the clusters stop requesting, every rule
but the memory test makes progress, so a state with no rule enabled and a
request outstanding is reported as a deadlock.

5 Results
=========

``make model`` gave the results below, with four checker threads. The
whole target took 12 minutes, translation and compilation included.

+------------------+------------+------------+---------+--------+
| Run              | States     | Rules      | Time, s | Result |
+==================+============+============+=========+========+
| protocol         | 12,217,790 | 71,310,939 | 111     | Pass   |
+------------------+------------+------------+---------+--------+
| scheduler        | 17,296,014 | 53,658,864 | 274     | Pass   |
+------------------+------------+------------+---------+--------+
| scheduler-frozen | 806,428    | 2,739,947  | 15      | Pass   |
+------------------+------------+------------+---------+--------+
| scheduler-stall  | 9,440,112  | 35,893,185 | 204     | Pass   |
+------------------+------------+------------+---------+--------+

No run found an error. The ``scheduler`` run uses 274 s of its 300 s
limit, so a slower or loaded machine fails it by the limit. The run is
then cut down further and this section says how.

6 Broken variants
=================

Each property was seen to fail. A broken variant is selected by the
``FAULT`` constant of the model, and ``make model-faults`` runs every
variant and passes only when each gives the counterexample in the table.

The following table lists the variants, the counterexample that each
gives and the states explored until it was found.

+----------+-----------------------------------+----------------------------------+-----------+
| Variant  | Change                            | Counterexample                   | States    |
+==========+===================================+==================================+===========+
| Protocol | Slot freed on its last beat while | ``rel_beat`` for a slot that has | 196,408   |
| 1        | the top still sees ``sts_done``   | not reported done                |           |
|          | high                              |                                  |           |
+----------+-----------------------------------+----------------------------------+-----------+
| Protocol | Return path pulls the next tile   | More than one tile in flight to  | 1,726     |
| 2        | before the last beat has arrived  | a cluster                        |           |
+----------+-----------------------------------+----------------------------------+-----------+
| Protocol | Slot freed when the last-but-one  | Engine slot held for a slot that | 1,923     |
| 3        | beat arrives                      | the top holds free               |           |
+----------+-----------------------------------+----------------------------------+-----------+
| Protocol | Memory test drain ignores the     | Dispatch during the memory test  | 558       |
| 4        | request port queues               |                                  |           |
+----------+-----------------------------------+----------------------------------+-----------+
| Protocol | Streamer serves only its oldest   | Deadlock, cluster 1's tile never | 3,030,609 |
| 5        | held slot, cluster 0 frozen       | returns                          |           |
+----------+-----------------------------------+----------------------------------+-----------+
| Protocol | No slot cap per cluster           | Order queue overflow             | 119       |
| 6        |                                   |                                  |           |
+----------+-----------------------------------+----------------------------------+-----------+
| Cycle 1  | Return path pulls the next tile   | Two engines deliver to one       | 4,987,702 |
|          | once the head's ``rel_beat``      | cluster in the same cycle        |           |
|          | requests are sent                 |                                  |           |
+----------+-----------------------------------+----------------------------------+-----------+
| Cycle 2  | Slot freed when the last-but-one  | Engine slot held for a slot that | 1,129     |
|          | beat arrives                      | the top holds free               |           |
+----------+-----------------------------------+----------------------------------+-----------+
| Cycle 3  | Memory test drain decided on the  | Memory test overwrites an        | 349       |
|          | dispatch register and             | accepted tile                    |           |
|          | ``sts_idle``                      |                                  |           |
+----------+-----------------------------------+----------------------------------+-----------+
| Cycle 4  | ``sts_done`` falls when the last  | ``sts_done`` still high at the   | 4,474     |
|          | beat enters the output register   | top when the last beat arrives   |           |
+----------+-----------------------------------+----------------------------------+-----------+
| Cycle 5  | Streamer serves only its oldest   | Deadlock, cluster 1's tile never | 26,657    |
|          | held slot, cluster 0 frozen       | returns                          |           |
+----------+-----------------------------------+----------------------------------+-----------+
| Cycle 6  | No slot cap per cluster           | Order queue overflow             | 184       |
+----------+-----------------------------------+----------------------------------+-----------+

The cycle-level variants run in the settings of the ``scheduler`` run,
except variant 1, which needs two credits and the reorder-write stall,
and variant 5, which runs frozen. The checker's threads can find another
counterexample of the same variant first, so the state counts change
from run to run. Every variant failed on the property that it breaks.


7 Findings and decisions
========================

7.1 Freeing a slot against a late ``sts_done``
----------------------------------------------

``sts_done`` is a level that reaches the top through registers. When the
top frees a slot on its last beat while its copy of ``sts_done`` is still
high, a tile dispatched into that slot can head its order queue, and the
return path then pulls it before it is decoded (protocol variant 1). The
rule is therefore that a freed slot takes a new tile's ``sts_done`` only
after the top has seen the old one low. The message-level model frees the
slot then. Freeing it on the last beat and masking its ``sts_done`` until
it reads low is equivalent.

The engine lowers ``sts_done`` in the cycle in which it reads the last
beat from the reorder buffer. In the cycle-level model the low then
reaches the top's input register in the cycle in which the last beat is
written into the port buffer, so the rule never delays a release. The model has one read register less than the SRAM wrapper, so the
design has one cycle of margin. Lowering ``sts_done`` one cycle later
breaks the rule (scheduler variant 4). A register added on the
``sts_done`` path must be matched by one on the beat path.

7.2 One tile in flight per cluster
----------------------------------

The return path must not pull the next tile of its order queue before the
last beat of the current tile has arrived. Otherwise beats from two
engines travel to one cluster at once, one engine's beat overtakes the
other's, and both engines drive the cluster's AND-OR bus in one cycle when
the first engine was held by a reorder write or by another slot (protocol
variant 2, scheduler variant 1). The gap costs the pipeline's round trip
once per tile.

7.3 Memory test drain
---------------------

The drain must be decided from the top's own state: request port queues
empty, every slot of the slot table free (or every order queue empty) and
every port buffer empty. The slot table and the order queues are written
when a request is granted, before the dispatch leaves the top, so they
have no lag. The top's copy of ``sts_idle`` falls
two cycles after the dispatch has left the dispatch register. A drain
that waits for the dispatch register and ``sts_idle`` can therefore start
the test in those two cycles with a tile in an engine (scheduler
variant 3). The port queues must be part of the
condition too, or a queued request is dispatched into a running test
(protocol variant 4). A cluster that never takes its beats stops the drain
for ever, so the memory test waits for every cluster.

7.4 Streamer read pointers
--------------------------

An engine's streamer must serve any slot that has pending requests. A
streamer that serves only its oldest held slot stops behind a slot whose
cluster holds ``ret_ready`` low, and the other cluster's tile in the same
engine never returns (variant 5 of both models).

7.5 Slot cap
------------

With the cap of half the slots per cluster, a cluster that holds its
``ret_ready`` low keeps at most half of the slots, and the other cluster
is served. Without it, the order queue of CAP entries overflows
(variant 6 of both models). The arbitration skips a cluster at its cap or
with an empty port queue, so that cluster does not hold up the other.

7.6 Decisions of the model
--------------------------

The following points are not fixed by the plan and were decided for the
models. WDC Specification, section 3.1, and the RTL follow them.

* A ``rel_beat`` for a slot whose ``sts_done`` the engine has not raised,
  or past its last beat, is a protocol error and is asserted in the
  engine.
* The engine lowers ``sts_done`` in the cycle in which it reads the last
  beat from the reorder buffer.
* ``req_ready`` is the registered queue count below two, without a bypass
  of a pop in the same cycle. It is low from a memory test request until
  the test has ended.
* A slot freed in one cycle is granted at the earliest in the next.
* The least-loaded engine is chosen on the slot table, with the lowest
  engine number and then the lowest slot on a tie.
* The return path moves to the next order-queue entry in the cycle after
  the last beat of the current tile enters the port buffer.

8 Testbench cases
=================

Each counterexample is written below as a testbench scenario. Every case
also checks returned data, order and ``ret_last`` against the reference
model.

1. Slot reuse behind a late ``sts_done``. Clusters 1 and 2 hold
   ``ret_ready`` low with 16 and 15 tiles, so that a single slot is free.
   Clusters 0 and 3 request tiles back to back, the later ones long to
   decode, so that each granted tile goes into the slot that the previous
   tile has just left. An assertion checks that ``sts_done`` of
   a slot is low at the top in every cycle in which the slot is freed, and
   that no ``rel_beat`` reaches a slot before its ``sts_done`` has risen
   after its dispatch.
2. Out-of-order finish on two engines. Cluster 0 requests tile A, which
   goes to engine 0, then tile B, which goes to engine 1. Another cluster
   keeps engine 0's streamer busy, and engine 0 decodes while A returns,
   so that its reorder writes take the SRAM port. An assertion checks that
   at most one engine drives each cluster's return bus in every cycle, and
   that B's first beat follows A's last beat.
3. Memory test during a dispatch. A cluster with two requests queued and
   all slots free raises the memory test through the TAP in the cycle in
   which the first request is granted. The test must start only after
   both tiles have returned, and both must return intact. The case is
   repeated with the start moved by one cycle through the eight cycles
   from the request to the dispatch into the engine.
4. Memory test with queued requests. Requests sit in the port queues
   while the engines are idle, and the memory test is started. The test
   must start only after they have been dispatched and returned.
5. One cluster stalled with a shared engine. Cluster 0 holds
   ``ret_ready`` low with finished tiles in every engine. Clusters 1 to 3
   run traffic, and every one of their tiles must return, including those
   in engines that hold a tile of cluster 0. This is finding R14 of WDC
   Design Review, section 1.
6. Cap. Cluster 0 requests 20 tiles with ``ret_ready`` low. The top must
   grant 16, fill the port queue with two more and then hold
   ``req0_ready`` low while the other clusters are served. An assertion checks that no cluster holds more than 16
   slots.

9 What the models leave out
===========================

The models leave out the following, and the testbench covers it.

* Fetch, the AXI read master, the fill FIFO and decode. A tile's decode
  is one event after any number of cycles, and error tiles, which return
  64 beats with ``ret_err`` like any other tile, are not told apart.
* Table selects, ``table_busy`` and configuration writes.
* Resets. Every run starts from reset and never resets again.
* Tiles of 64 beats, engines of four slots, clusters of 8 slots and four
  clusters. The sizes of section 2.2 apply to both models.
* In the cycle-level model, one read register of the SRAM wrapper and
  one of the two ``rel_beat`` registers. The first shortens the path that
  section 7.1 relies on, so its check is the harder one. The second adds
  one cycle to every release and changes no order.
* Requests that pause and resume within a run of the cycle-level model.
  A cluster requests in every cycle until it stops, and both resume only
  once every request has returned.
* The runs of section 3.3 leave out, together, the reorder-write stall
  with one credit, the memory test with two credits, and states deeper
  than 50 cycles with two credits and the reorder-write stall.

10 Eight engines (release 2.0)
==============================

Release 2.0 builds the top with eight engines, and the models are
unchanged. Both run at two engines (``ENGINES : 2``). The clock rule of the
cycle-level model decodes the events of exactly two engines and the ready
inputs of exactly two clusters, so that model cannot be run at a larger
size without being rewritten. The 2.0 RTL differs from release 1.1 only in
its module names, ``NUM_ENGINES`` and its identification values, so the
registers on the ``sts_done``, ``rel_beat`` and beat paths that section
7.1 counts are those of release 1.x.

The following table gives what each property covers at eight engines.

+------------------+------------------------------------------------------+
| Property         | At eight engines                                     |
+==================+======================================================+
| Order, loss,     | Checked per cluster. Two engines that finish in      |
| duplication      | either order give a cluster every kind of reordering |
|                  | that it can meet, and more engines add more of the   |
|                  | same kind. This is an argument, not a run at eight   |
+------------------+------------------------------------------------------+
| Slot ownership   | Checked per engine slot, independent of the count    |
+------------------+------------------------------------------------------+
| Return bus       | One tile in flight per cluster keeps one engine on   |
|                  | a cluster's bus at any count. The 8-input AND-OR bus |
|                  | itself is not modelled                               |
+------------------+------------------------------------------------------+
| Status timing    | The same registers at both counts, so the margin of  |
|                  | section 7.1 stands                                   |
+------------------+------------------------------------------------------+
| Memory test      | The drain condition reads the top's own state and    |
|                  | every engine's ``sts_idle`` at any count             |
+------------------+------------------------------------------------------+
| Engine choice    | The message-level model allows any free slot, which  |
|                  | covers the least-loaded choice among eight. The tie  |
|                  | rule is checked at two engines only                  |
+------------------+------------------------------------------------------+
| Stalled cluster  | Depends on the cap against the slots, as below       |
+------------------+------------------------------------------------------+

The models keep the cap at the slots divided by the clusters (2 of 4 at
two clusters), which is the design's rule: 8 of 32 at eight engines. Any
three stalled clusters of four therefore leave the fourth 8 slots, and
its tiles return whatever the others' ready does. Neither model has more
than two clusters, so the case of several stalled clusters is checked by
the testbench only (the traffic run). Releases 1.0, 1.1 and 2.0 capped a
cluster at 16 slots, the order queue's depth, so two stalled clusters
could hold every slot (32 at eight engines, 24 at six) and keep the other
clusters' tiles waiting; the models did not cover that case.

For release 2.0 the unchanged models were run again with one checker
thread and a limit of 1,800 s per run (``make model MURPHI_THREADS=1
MURPHI_SECONDS=1800``, run 015), since four threads were not available.
This is not ``make model`` with its own settings, whose 300 s limit every
run but ``scheduler-frozen`` would exceed on one thread. The results are
listed below.

+------------------+------------+------------+---------+----------------------+
| Run              | States     | Rules      | Time, s | Result               |
+==================+============+============+=========+======================+
| protocol         | 12,217,790 | 71,310,939 | 921     | Pass                 |
+------------------+------------+------------+---------+----------------------+
| scheduler        | 17,296,014 | 53,658,864 | 1,697   | Pass                 |
+------------------+------------+------------+---------+----------------------+
| scheduler-frozen | 806,428    | 2,739,947  | 58      | Pass                 |
+------------------+------------+------------+---------+----------------------+
| scheduler-stall  | 16,170,000 | 64,277,490 | 1,800   | Cut by the limit, no |
|                  | (reached)  | (reached)  |         | result               |
+------------------+------------+------------+---------+----------------------+

The three complete runs explored exactly the states of section 5. The
``scheduler-stall`` run had passed 9,440,112 states with four threads but
was still running on one thread at the limit, so its bounded search has no
result here. The broken variants were not run.

11 Running
==========

The checks need the Debian package ``rumur``, which is not installed by
the build. ``make model`` generates each run's model into
``build/murphi``, translates it to C, compiles it with ``cc -O2 -mcx16``
and runs it with a limit of five minutes. It fails when a property fails,
when a run exceeds the limit, or when ``rumur`` is missing. ``make
model-faults`` runs the broken variants. The logs hold the counterexample
traces.
