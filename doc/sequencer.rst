Sequencer
=========

The sequencer runs a training sweep.
It steps the DFE tap, the Vref and the write delay, tells the pattern generator, comparator and edge finder when to act, and queues the mode-register writes, writes, reads and refreshes that the sweep needs to the controller on the ``ctl_cmd`` link.
From the start of a sweep until it returns to IDLE it also owns refresh of the ranks in ``REFRESH.rank_mask`` and keeps each rank's trfc and tmrd spacing.
It is one module (``sequencer``) in the ck_core domain, reset by the synchronized ``rst_core_n``.
The synchronized ``rst_phy_n`` asserts asynchronously to ck_core, so the sequencer samples it in one register, called the registered PHY reset below, and uses only that register's output, except that the synchronized reset itself clears the output buffer.
The buffer can therefore empty an edge before the registered PHY reset is set, and a command that it withdraws was never accepted, so no part of the sequencer takes an empty buffer as a sign of acceptance.
Its ports are those of its instance in the top level, and every output is registered.
The register fields and the command format are those of the Interface chapter (sections Sweep, Commands to the controller and Registers).

Sweep order
-----------

``CONTROL.start`` in IDLE or DONE begins a sweep with the DFE value ``MR.dfe_value``.
``CONTROL.next`` in DONE begins the next one with the previous sweep's DFE value plus ``MR.dfe_step``, modulo 256.
A sweep issues, in this order:

1. a mode-register write of the DFE value to ``MR.dfe_addr``;
2. for each Vref step *v* from ``vref_first``, a mode-register write of *v* (zero-extended to 8 bits) to ``MR.vref_addr``;
3. for each delay step *x* from ``delay_first``, one delay update with ``phy_dly_all`` high and value *x*, the settle wait, ``pattern_reload``, the writes and then the reads of each block of the step (Interface, section Sweep), the wait for the read beats, and ``counts_store``;
4. after the last delay step of a Vref step, ``edge_start`` and the wait for ``edge_done``.

The delay loop ends after the step whose delay is at or above ``delay_last``, and the Vref loop after the step at or above ``vref_last``, so a first value above the last value gives a single step.
A ``beats`` value (``SWEEP.beats``, 16 bits) of 0 is taken as 1.
Writes and reads of a step go to the rank ``SWEEP.rank``, at the bank group, bank and row of ``TRAIN_ADDR``, and at columns ``TRAIN_ADDR.column`` + *k* (modulo 2048) for beat *k*.
After the last Vref step the sequencer enters DONE with error code 0.

States
------

``STATUS.state`` shows IDLE, RUN or DONE.
RUN is divided into the phases below, which are internal.

====== ========= =========================================================== =================================================
state  phase     action                                                      leaves when
====== ========= =========================================================== =================================================
IDLE             no refresh duty, owed counts and interval held at zero      start
RUN    DFE       presents the DFE mode-register write                        the write is chosen
RUN    VREF      presents the Vref mode-register write                       the write is chosen
RUN    DELAY     sends the delay update once its MR write has been accepted  the update is sent
                 and the output buffer is empty
RUN    SETTLE    waits ``settle`` + 1 cycles                                 the count ends, with ``pattern_reload``
RUN    RELOAD    clears the step's read and beat counts                      always
RUN    WRITE     presents a block's writes in column order                   the block's last write is chosen
RUN    READ      presents the block's reads, ``compare_enable`` high         the block's last read is chosen, to WRITE or WAIT
RUN    WAIT      counts ``beats_compared`` of both subchannels               both reach ``beats``, with ``counts_store``
RUN    STORE     one cycle while the counts are stored                       always, to EDGE or GAP
RUN    GAP       issues every owed refresh                                   no rank owes and no command is in flight
RUN    EDGE      ``edge_start`` on entry, owed refreshes allowed             ``edge_done``, to GAP or DONE
RUN    END       early end, see below                                        its wait is over, to DONE or IDLE
DONE             refresh duty continues, maps and tables belong to packets   start, next or stop
====== ========= =========================================================== =================================================

The delay update waits for the MR write before it to be accepted, so the PHY never changes its delay ahead of a Vref or DFE write still held by the controller.
The sequencer marks that write from the cycle in which it is chosen until ``accepted`` shows it, and sends the update in the cycle after the acceptance at the earliest.
A write that the PHY reset withdraws stays marked, so its step sends no update, and the sweep ends with code 2.
``pattern_enable`` is high in RUN, including END.
READ returns to WRITE for the step's next block, and goes to WAIT after its last block.
``compare_enable`` rises when the last write of the step's first block is chosen and falls with ``counts_store`` or at the end of END.

Step timing
-----------

These cycle relations hold with the controller accepting at once.

=========================================================== ==================================================
event                                                       timing
=========================================================== ==================================================
``phy_dly_valid`` of a step to ``pattern_reload``           ``settle`` + 1 cycles
``pattern_reload`` to the first write on ``ctl_cmd_valid``  2 cycles
last ``beats_compared`` pulse to ``counts_store``           2 cycles
``counts_store`` to ``edge_start`` (last delay step)        1 cycle
``delay_step``                                              the step's value from its delay update through the ``counts_store`` cycle
``vref_step``                                               the step's value from its Vref write through ``edge_done``
=========================================================== ==================================================

``beats_compared`` bit *s* is taken as one pulse for each compared beat of subchannel *s*.
The sequencer counts pulses whatever its phase and clears the counts at each reload.

Commands
--------

A command is presented on ``ctl_cmd_data`` in the format of the Interface chapter (section Commands to the controller), with ``ctl_cmd_valid`` high, and held until accepted.
Fields that an opcode does not use are zero.

========== ====== ========================================================================
command    opcode fields
========== ====== ========================================================================
write      1      rank, bank group, bank, row and column from SWEEP and TRAIN_ADDR
read       2      as the write of the same beat
refresh    3      rank
MR write   4      rank ``SWEEP.rank``, MR address, MR data (DFE value or Vref step)
========== ====== ========================================================================

The program commands (MR writes, writes and reads) leave in program order.
Refreshes are placed between them by the rules below.

Issue pipeline
--------------

Commands leave through a two-entry output buffer.
The head is the ``ctl_cmd_valid`` and ``ctl_cmd_data`` register, and the spare entry holds a program command that was chosen while the head was held.
``ctl_cmd_ready`` arrives late in the cycle from the north pins, so it drives only the head's select between two values prepared from registers, the spare's valid flop and a one-bit acceptance register (``accepted``).
The accepted command's opcode and rank are registered with it, and the owed counts, the rank timers and the step's read count are updated from them one cycle after the edge at which the command was accepted.

At each edge the buffer is updated as follows, where the head is free when it is empty or its command is accepted at that edge.

================================================= ======================= ====================
case                                              head                    spare
================================================= ======================= ====================
head free, spare released                         takes the spare         empties
head free, spare not released, command chosen     takes the command       unchanged
head held, program command chosen                 holds                   takes the command
synchronized ``rst_phy_n`` low                    empties                 empties
================================================= ======================= ====================

The spare is released when no rank is urgent, the timer of its rank has expired and no refresh or MR write is in the head or was accepted in the previous cycle.
A refresh is only ever placed in the head.
Choosing one changes no other state, so a refresh that finds the head held is chosen again in the next cycle, and an urgent refresh can pass a command waiting in the spare.
Program commands never pass one another.

The issue stage chooses at most one command per cycle from registered state.
It chooses none while any of the conditions below holds.

============================================================ =========================================================
stall                                                        reason
============================================================ =========================================================
a refresh or MR write in the head, or accepted last cycle    its rank's timer does not yet show it
registered PHY reset set                                     no command is presented during the PHY reset
state IDLE                                                   no duty
============================================================ =========================================================

Otherwise the first matching row chooses the command:

==== ========================================== =================================================================
row  condition                                  command
==== ========================================== =================================================================
1    a rank is urgent                           refresh to the lowest urgent rank whose timer has expired, else none
2    DONE, or phase GAP, EDGE or END            refresh to the lowest owing rank whose timer has expired
3    phase DFE, VREF, WRITE or READ             the next program command, if the spare is empty and the training
                                                rank's timer has expired
==== ========================================== =================================================================

A rank is urgent when it owes four, or owes three and the interval tick adds one at this edge.
The tick is registered one cycle ahead of the count, so no command other than the urgent refresh enters the head at or after the edge at which a rank comes to owe four.
A command already in the head stays there until accepted, and one in the spare waits.

Each rank has a timer and an owed count, updated at every edge as follows.

================================================ ===================================================
event at the edge                                update
================================================ ===================================================
``accepted``, a refresh to the rank              timer = max(trfc − 3, 0), owed count − 1 if above 0
``accepted``, an MR write to the rank            timer = max(tmrd − 3, 0)
otherwise                                        timer − 1 if above 0
interval tick, rank in ``rank_mask``             owed count + 1
owed count five                                  owed count = 4, whatever else happens
state IDLE                                       owed count = 0 (the timer keeps counting)
================================================ ===================================================

A tick and a refresh accepted at the same edge leave the count unchanged.
Because the payment comes one edge after the acceptance, a rank that owes four shows five for that one cycle and then four.
Without a refresh accepted at the tick's edge the count also falls back to four, and the refresh of that interval is lost.
The timer's load value is three less than the rule's figure.
This is because the timer starts one cycle after the acceptance, a command enters the head one cycle after its rank's timer reaches zero, and it is accepted one cycle later at the earliest.

With ``ctl_cmd_ready`` held high the acceptances are spaced as below.
Each write or read moves one 640-bit beat, so the read phase returns 640 bits per cycle.
A directed test holds ``ctl_cmd_ready`` high with ``beats`` 1, 16 and 300 and checks every spacing of the table exactly, including urgent refreshes that fall inside the stream (trefi 20).

=================================================================== ==========================
sequence                                                            cycles between acceptances
=================================================================== ==========================
writes and reads of a step, from the first write to the last read   1
MR write, then the next command to the training rank                max(tmrd, 3)
refresh, then the next command to the same rank                     max(trfc, 3)
refresh or MR write, then a command to another rank                 3
=================================================================== ==========================

Per-rank timing
---------------

A command to a rank is accepted no earlier than trfc cycles after a refresh to that rank was accepted, and no earlier than tmrd cycles after an MR write to it was accepted.
Commands to other ranks are not held back by it.
The timers are never cleared by a stop or a start, so the spacing also holds across them.

Refresh
-------

The refresh duty begins when a sweep starts from IDLE, with nothing owed, and ends when the sequencer enters IDLE.
A sweep started from DONE, by start or next, keeps the interval and the owed counts.
The interval counter counts ``trefi`` cycles (a value of 0 counts 65536).
The first owed refresh is added ``trefi`` + 1 cycles after the start, and one more every ``trefi`` cycles, to each rank in ``rank_mask``.
Owed refreshes are issued for every rank that owes one, whatever the mask.

Owed refreshes are postponed during the program phases.
They are issued in GAP, in EDGE, during an early end and in DONE, and GAP lasts until no rank owes a refresh.
A rank that owes four gets its refresh before any other command, in any phase.
An accepted refresh pays one owed refresh of its rank if one is owed.
A refresh still held when a stop ends the duty is delivered, and if a start follows before it is accepted it pays one of the new duty's refreshes if its rank owes one when it is accepted.

The deadline holds, and no rank ever owes five, when the controller holds ``ctl_cmd_ready`` low for at most *S* cycles while a command is presented and

    trefi > R (S + 3) + max(trfc, tmrd, 3) + S − 3,

where R is the number of ranks in the mask.
The bound follows from the worst case, in which the head holds a refresh or MR write to an urgent rank when the ranks become urgent.
That command is accepted at most S cycles after the tick.
The first urgent refresh is accepted at most max(trfc, tmrd, 3) + S cycles after it, because the issue pipeline puts at least three cycles between a refresh or MR write and the next command (section Issue pipeline), and each further urgent refresh at most S + 3 cycles after the one before.
The last urgent refresh is therefore accepted at most R (S + 3) + max(trfc, tmrd, 3) + S − 3 cycles after the tick, and it must be accepted before the next tick, because a refresh accepted at the edge of a tick leaves its rank owing four.
The spare does not add to this, because it is not released while a rank is urgent.
At the reset values (trefi 4096, trfc 310, tmrd 16) this allows *S* up to 1260 cycles with two ranks and 755 with four.
A controller that stalls longer, or a PHY reset that withdraws refreshes, can let a tick find a rank owing four with no refresh accepted at that edge.
The count then stays at four, and the refresh of that interval is lost.

Early end
---------

A running sweep ends early for the causes below.
The first cause seen records its code in ``STATUS.error``, and later causes of the same sweep are ignored.
When several arrive in one cycle the order of the table decides.

===== =========== ================================================================
code  cause       detection
===== =========== ================================================================
2     lane        registered PHY reset set in RUN, including at the start
3     flush       ``flush_set`` of either subchannel
1     aborted     ``CONTROL.abort``, or ``CONTROL.stop`` (which then goes to IDLE)
4     timeout     in WAIT, the beats are short after ``TIMEOUT`` counted cycles
===== =========== ================================================================

The timeout counts the cycles of WAIT in which the output buffer is empty, so it starts once the last read has been accepted and pauses while an urgent refresh waits for the controller.
The step's wait takes ``TIMEOUT`` when the last read of its last block is chosen, and the wait of END when the cause is seen.

In END the sequencer chooses no program command, but keeps its refresh duty.
Commands already in the output buffer, at most two, are still delivered in order.
The exception is ``rst_phy_n``, which withdraws both within two cycles of its assertion at the pin, and nothing is presented while it is low.
END finishes, with ``counts_discard`` and ``compare_enable`` low, when all of these hold:

- the output buffer is empty and no acceptance is awaiting its update;
- an ``edge_start`` of the sweep has been answered by ``edge_done``;
- the step has had no write or read accepted, or a read was accepted and every read accepted in the step has been compared on both subchannels, or ``TIMEOUT`` counted cycles have passed in END (a timeout end does not wait again).

The sequencer then enters DONE, or IDLE after a stop.
A stop during END still ends in IDLE, and the first cause's code stays.
The wait keeps a write or read of the ended sweep from being executed, and a read beat from returning, after a later sweep has reloaded its patterns or enabled its compare.
It relies on the controller executing every accepted command and returning every read within ``TIMEOUT`` cycles, including a drain (``TIMEOUT`` must exceed ``DRAIN`` plus the channel's read latency).
``CONTROL.stop`` in DONE enters IDLE at once.
``CONTROL.start`` and ``CONTROL.next`` in RUN are ignored, as are abort and next in IDLE.
In one write abort outranks stop, stop outranks start, and start outranks next, and an outranked bit is ignored.
So abort with start in IDLE leaves the sequencer in IDLE, and abort with stop in RUN ends the sweep in DONE.

Packet delay writes
-------------------

A packet delay write (``pkt_dly_*``) outside RUN appears on the ``phy_dly`` port one cycle later.
In RUN the packet port refuses it with status busy, and any update that still arrives is dropped, so the sweep's own updates never meet one.
``phy_dly_all``, ``phy_dly_bit`` and ``phy_dly_value`` are zero after ``rst_core_n`` and hold the last update between updates.
The packet port's delay fields have no reset, so they are taken only in a cycle with ``pkt_dly_valid`` high.
``ctl_cmd_data`` is also zero after ``rst_core_n`` and keeps the last command after it is accepted, so no output of the sequencer is unknown after reset.
After ``rst_phy_n`` it can show a command that the reset withdrew.

Model check
-----------

The command protocol and the issue pipeline were checked with two Murphi models in ``model/murphi``, run by ``make model`` (Rumur, C compiled with -O2 -mcx16, two threads).
Both use two ranks and two beats a step, which is the smallest size at which refreshes, program commands, beats of two subchannels and aborts meet.

``sequencer_protocol.m`` is a message model.
The sequencer, a two-entry controller queue with back-pressure, the training rank and a second rank, two read-return channels (one per subchannel), the comparator, the edge finder, the refresh timer, the packet port and deskew act in any interleaving.
The sequencer's output is the head and the spare entry, program commands go to the spare while the head is held, and an urgent refresh may pass the spare.
It covers two Vref steps of two delay steps, two sweeps (start, next or a start after a stop) and two disturbances chosen from abort, stop, flush of either subchannel, PHY reset and a lost beat.
Its PHY reset is one atomic step, which withdraws the head and the spare and begins the early end together.
The rank records, for each column, the step, pattern position, delay, Vref and DFE value it was written with.
It checks that training commands reach the rank in program order, that stored counts come only from the step's own beats compared against the pattern they were written with (which catches a read before its write, a stale write or beat, and a pattern consumed by another write), that the owed counts equal the refreshes due, that no refresh is issued with nothing owed, that the edge finder is never started or its maps written while it runs, that nothing is presented or held during a PHY reset, that the spare holds only a command of the running sweep, and that no state is stuck.
Time is abstract, so refresh ticks are only allowed while no rank owes four, and the step and end timeouts fire only when nothing of the step is still in flight.

``sequencer_issue.m`` is cycle-accurate, with one rule firing per ck_core cycle.
It holds the head and spare entries, ``accepted`` with the accepted command's opcode and rank, both timers and owed counts, the interval counter and tick, the owed MR write (``mode_owed``), ``phy_reset_q`` and the phases, with the buffer rules, stalls and tables above and no others.
The controller's ready, the training rank at each start, and one event per cycle (abort, stop, start, next, PHY reset assertion or release, end of settle, end of the wait, edge done, last step) are inputs.
A PHY reset event asserts or releases the synchronized reset.
While it is asserted it clears the head and spare valid bits at each edge, and ``phy_reset_q`` takes it at the same edge, so the registered reset stops the choice of commands and ends the sweep one edge after the buffer is emptied.
Either the valid bits or ``phy_reset_q`` may see the assertion or the release one edge after the other, in either order, as unequal delays from the synchronizer allow.
The settle, wait and edge phases may last any number of cycles, which covers every sweep length.
It checks the trfc and tmrd spacing from acceptance, that the owed counts equal the refreshes due when each is paid at its acceptance, that no rank owes a fifth refresh, that no command but the urgent refresh enters the head while a rank owes four, that no refresh is paid with nothing owed, that the accepted program commands of a sweep are a prefix of its program, and that the spare is empty outside the program phases, WAIT and END.
For the PHY reset it checks that the buffer stays empty from the edge at which the synchronized reset clears it until the registered reset falls, that an MR write withdrawn by the reset is never accepted, and that the delay update is never sent while the MR write before it has been chosen and not yet accepted.
It also checks that the sequencer never waits more than 100 cycles on itself (program phases, DELAY, GAP and a held command in END).

The timers are scaled down to trfc 5, tmrd 4 and trefi 16, and the controller stalls at most one cycle.
The synchronized reset lasts one or two cycles, two when its assertion is split, and at most one of the two events is a PHY reset.
With no aborts the deadline holds at every trefi tried down to 9, and with two aborts or stops, or one of them and a PHY reset, from trefi 14.
With two PHY resets it holds only from trefi 18, and ``make model`` also runs the model there with two PHY resets.
Each one withdraws the buffer and then holds back the choice for up to three more edges, so at trefi 16 two of them can keep the refresh of a rank that owes four from being accepted before the next tick, a loss that section Refresh allows.
With a two-cycle stall and no aborts it holds from trefi 12.
The bound of section Refresh gives 12 and 15 for the cases without aborts.
Below trefi 11 the owed refreshes arrive about as fast as they can be issued, so GAP can last longer than 100 cycles and the progress check fails.
These figures were found with that check removed.

The models leave out ``rst_core_n``, which resets the whole block, the path from the ``rst_phy_n`` pin through its synchronizer, a split of more than one edge or between the head's and the spare's valid bits, a PHY reset longer than two cycles, several CONTROL bits in one write, the packet port's own decisions (busy responses, register writes refused in RUN), the contents of the delay, Vref and DFE values beyond their identity, more than two ranks, more than two beats (so a step of more than one block), timeouts that expire while a read is still on its way, and the comparator's and edge finder's internal pipelines.

Results
~~~~~~~

=========================================== ============ ============= ======== ==========
model                                       states       rules fired   time     result
=========================================== ============ ============= ======== ==========
sequencer_protocol                          15,817,869   68,184,508    118 s    no error
sequencer_issue                             3,154,077    10,923,332    59 s     no error
sequencer_issue, trefi 18, two PHY resets   4,859,223    16,528,182    92 s     no error
=========================================== ============ ============= ======== ==========

Each stall and bypass of the issue pipeline was removed from the issue model in turn, and each run below failed on the check shown.
With two threads the state count at the failure varies by a few percent from run to run.

============================================================ ============================================================ =========
removed                                                      first failing check                                          states
============================================================ ============================================================ =========
urgency one edge ahead of the tick                           command shown while a rank owes four                         1,477,623
stall on a refresh or MR write in the head                   spare empty outside the program phases                       30
stall in the cycle after a refresh or MR write is accepted   command within tmrd of an MR write                           793
spare held while a rank is urgent                            command shown while a rank owes four                         81,864
spare held until its rank's timer expires                    command within trfc of a refresh                             202,819
urgent refresh placed in the head past the spare             a rank owes a fifth refresh                                  556,601
program command only into an empty spare                     program command loaded over the spare                        3,064
timer load of trfc − 4                                       command within trfc of a refresh                             2,208
timer load of tmrd − 4                                       command within tmrd of an MR write                           698
buffer withdrawn by the synchronized PHY reset               buffer empty from its withdrawal to the end of the PHY reset 56
count of five for one cycle (trefi 15)                       owed count differs from the refreshes due                    2,802,224
MR write settled before the delay update (empty buffer only) delay update ahead of its MR write's acceptance              836
============================================================ ============================================================ =========

One condition is implied by the others, and removing it leaves the model without error.
The spare is never released behind a refresh or MR write to its own rank, because that rank's timer then holds the spare anyway.
It is kept, so that the rule holds without that argument.
An earlier form also stalled a refresh while the spare was being released.
The model showed that a refresh that loses the head to the spare is simply chosen again, so that stall was removed.
Without it, a program command chosen in the cycle of a release would be lost, so the empty spare became a condition of its own.
In the message model, ending a sweep without waiting for the spare fails on the spare check within 343,772 states.

Without split edges the last row still fails, at 655 states, because the synchronized reset alone empties the buffer one edge before the registered reset ends the sweep.
The registered acceptance in the settled test of the MR write only lets the delay update leave one cycle earlier, which no check observes, so the model also passes without it.
Without the clear of ``mode_owed`` at the acceptance, DELAY never ends and the progress check fails.
The buffer check already keeps a withdrawn MR write from being accepted, and with that check and the buffer's clear both removed the model fails on the withdrawn MR write within 304 states.

Counterexamples
~~~~~~~~~~~~~~~

Each counterexample below was found on an earlier form of the design, or on the present one with one rule removed, and led to the rule now stated.
Each is a directed test, starting from the state after ``rst_core_n`` with REFRESH.rank_mask 3.

1. Refresh held across stop and start (protocol model).
   Start a sweep and abort it, so that it ends in DONE.
   Let one interval pass so that both ranks owe one refresh, and hold ``ctl_cmd_ready`` low once the refresh of rank 0 is presented.
   Write ``CONTROL.stop``, then ``CONTROL.start``, let one more interval pass, then raise ``ctl_cmd_ready``.
   The earlier design decremented rank 0's count below zero.
   Expected: the refresh is accepted and pays rank 0's new owed refresh, rank 1's refresh follows in the next gap, and no refresh is issued with nothing owed.

2. Late read after an early end (protocol model).
   Start a sweep with ``beats`` 2.
   Accept both reads of the first step, but let the controller hold the second read (``ctl_ready`` low during the drain).
   Assert ``rst_phy_n`` for 8 cycles, then start a new sweep as soon as the sequencer shows DONE.
   The earlier design entered DONE once its output register was empty, and the held read's beat was counted in the new sweep's first step.
   Expected: DONE with code 2 only after that beat has been compared or ``TIMEOUT`` cycles have passed, and the new sweep's counts hold only its own beats.

3. Command in the cycle after an acceptance (issue model).
   With tmrd 4 or more and ``ctl_cmd_ready`` held high, start a sweep.
   The earlier design loaded the Vref MR write in the cycle after the DFE MR write was accepted, before its timer was loaded, and it was accepted two cycles after the DFE write.
   Expected: the Vref write is accepted exactly tmrd cycles after the DFE write.

4. Tick at the edge of a load (issue model).
   Set rank_mask 1, trefi 20 and ``settle`` between 60 and 90 (sweep all values, ``beats`` 4).
   The settle wait brings rank 0 to three owed refreshes, and for some settle value the tick that brings it to four falls at the edge at which a write or read is loaded.
   The earlier design presented that write or read while the rank owed four.
   Its fix stalled every choice in the cycle of a tick, which cost the write and read stream a cycle once per interval, so urgency is now taken one edge ahead of the tick instead.
   Expected: after such a tick the next command presented is the refresh of rank 0.

5. Start during a PHY reset (issue model, progress check).
   Hold ``rst_phy_n`` low and write ``CONTROL.start``.
   The earlier design, which ended a sweep only at the reset's assertion, stayed in RUN with nothing to present.
   Expected: DONE with code 2 within a few cycles, and ``ctl_cmd_valid`` low throughout.

6. Deadline beyond the stall bound (issue model, trefi 14).
   Two PHY resets of two cycles withdraw the refresh of a rank that owes four, and the next tick would make it owe five.
   This is outside the bound of section Refresh and is kept as a test of the saturation.
   With trefi 50, hold ``ctl_cmd_ready`` low for 400 cycles in DONE and then release it.
   Expected: each rank receives four refreshes (five if a tick falls in the window) in the next 45 cycles, not eight.

7. Staged command at the tick (issue model).
   Set rank_mask 1, training rank 0, trefi 20, trfc 6, tmrd 4, ``beats`` 8 and ``settle`` from 56 to 64, with ``ctl_cmd_ready`` high.
   In each run, hold ``ctl_cmd_ready`` low for one cycle, at cycle 60 to 129 after the start in turn, and repeat with rank_mask 3.
   In some runs the next write or read goes to the spare while the head is held, and the tick that brings rank 0 to four comes before the head is accepted.
   A form that released the spare whenever the head was free presented that command while rank 0 owed four.
   Expected: the first command presented after such a tick is the refresh, and the staged command follows it.

8. Staged command behind an urgent refresh to its rank (issue model).
   In the runs of test 7, the urgent refresh to rank 0 passes a write or read staged for rank 0.
   A form that released the spare as soon as the refresh had been accepted presented the staged command three cycles after the refresh.
   Expected: the staged command is accepted no earlier than trfc cycles after the refresh, and exactly trfc cycles after it with ``ctl_cmd_ready`` high.

9. Refresh accepted at the edge of the tick (simulation with random stalls, then the issue model).
   Set rank_mask 1, training rank 0, trefi 20, trfc 4, ``settle`` 200 and ``beats`` 4.
   When the first urgent refresh is presented during the settle wait, hold ``ctl_cmd_ready`` low for 12 to 19 cycles (one run each), so that in one run the refresh is accepted at the edge of the next tick.
   The earlier design held the count at four at that tick and paid the refresh an edge later, which left three and lost one refresh.
   The issue model finds the same at trefi 15 once it compares the owed counts with the refreshes due.
   Expected: the rank still owes four after that edge, and the next command presented is its refresh.

10. Delay update ahead of a held Vref write (top-level testbench, commands under refresh pressure).
    With ``ctl_cmd_ready`` high, start a sweep, and when the Vref MR write is presented hold ``ctl_cmd_ready`` low for 1 to 6 cycles (one run each).
    The earlier design sent the delay update in the cycle after the write was chosen, while the controller still held it.
    Repeat with ``ctl_cmd_ready`` held low for 8 cycles of each MR write and ``rst_phy_n`` asserted for 8 cycles from the cycle in which the Vref write is chosen, then from the cycle in which it is first presented, and again for the DFE write.
    Expected: ``phy_dly_valid`` rises only after the Vref write has been accepted, and a step whose MR write the reset withdrew sends no delay update and ends in DONE with code 2.

11. Several CONTROL bits in one write (top-level testbench).
    In IDLE write abort with start, then start a sweep and write abort with stop, then in DONE write stop with next.
    The earlier design started a sweep on abort with start and went to IDLE on abort with stop.
    Expected: IDLE after the first write, DONE with code 1 after the second, and IDLE with the DFE value unchanged after the third.
