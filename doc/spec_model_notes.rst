Reference model notes
=====================

The reference model (``model/xtr_ref.py``) predicts, step by step, what each channel drives and captures and what reaches the host.
It has no core cycles.
Instead it runs the microcode, the load returns, the steps and the host beats in many orders, and the test case generator (``model/gen_cases.py``) accepts a case only when every order gives the same drive words, egress beats and counts.
An order may deliver up to two steps after a stall flag rises, as the emulator may.
So a case whose result depends on timing, or that underruns, overruns or deadlocks, is refused before the testbench sees it.

Where the specification leaves a rule open, the model follows the text below, which is proposed for the specification.

BFM engine
----------

The model plays the BFM commands by the rules of the specification (Channel, BFM engine).
The stall flag counts as loaded the filled entries at the head of the drive buffer up to the first unfilled one.

Sequencer
---------

The body of a loop with a count of 0 is skipped up to and including its end instruction.
When the end instruction of a loop is reached with a count of 1, the loop falls through and its counter becomes inactive.
The test programs set every data register before they use it.

Records and host
----------------

A continuation part is closed at L - 1 words and padded, so every part is exactly L words with the padding flag set.
Each part takes the next sequence number.

An ingress beat that would take its transaction above the smaller of ``QSIZE`` and ``MAX_TXN`` marks the transaction as oversize.
That beat is accepted even when the channel has no credit left, and the transaction is dropped up to its last beat.

Programs with timing-independent results
----------------------------------------

A channel with no BFM command is stepped without a stall, and the number of such idle steps depends on timing.
A command that is queued while steps arrive and that owes words not yet loaded can be underrun by the two steps in flight.
The test programs therefore keep these rules:

* The first BFM command is queued within the first four instructions, and an ``IDLE`` that must hold from the first step comes before it.
* Commands that drive words are queued before the first step, or after at least min(3, count) of their words have been pushed with ``DRV``.
* One command covers every transaction that a channel plays, so that the engine never runs dry between transactions.
* Loads run at least three words ahead of the stores of the samples that they produce, because a step needs three loaded words while more are owed.
* ``END`` takes its user field from the instruction, so a program that plays many transactions stores the transaction's header in its record.

The testbench starts stepping after every enable write has been acknowledged, and in the latency run it issues each step only after the previous access has returned.
The register writes of a case go only to channels that receive no ingress, because a ring register write is refused while either of the channel's rings holds words.
