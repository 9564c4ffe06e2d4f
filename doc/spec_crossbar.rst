Crossbar
--------

The crossbar (``xtr_xbar``) connects N + 2 requesters to the 16 banks of the transaction memory.
Requesters 0 to N-1 are the channels, requester N is the host write requester and requester N+1 the host read requester.
Each requester owns one crossbar port (``xtr_xbar_port``), which registers its requests and responses and counts its credits.
Each request enters the requester's slot queue at the spine centre.
Every cycle a matching arbiter takes at most one entry from each queue and gives each bank at most one access.
The bank's read data or write acknowledge returns with the request's tag, a fixed number of cycles after the grant.

Pipeline
~~~~~~~~

Every access goes through the same registers, whatever its bank and requester.

.. list-table::
   :header-rows: 1

   * - Edge
     - Register
     - Module
     - Place
   * - E0
     - request register
     - ``xtr_xbar_port``
     - requester
   * - E1
     - slot queue entry
     - ``xtr_xbar_queue``
     - spine centre
   * - E2
     - bank command registers
     - ``xtr_xbar``
     - spine centre
   * - E3
     - SRAM captures address and data, return select register
     - ``xtr_bank_ram``, ``xtr_xbar_return``
     - bank, spine centre
   * - E4
     - return register of the granted requester
     - ``xtr_xbar_return``
     - spine centre
   * - E5
     - return pipeline register
     - ``xtr_xbar_return``
     - edge of the requester's region
   * - E6
     - response register
     - ``xtr_xbar_port``
     - requester

An entry can be matched in the cycle after it is written, so an access that meets no contention takes exactly 6 core cycles from E0 to E6 for every bank and requester.
Contention only holds the entry in its queue for whole cycles.

The bank command registers at E2 hold only selects.

.. list-table::
   :header-rows: 1

   * - Register
     - Bits
     - Meaning
   * - ``command_valid``
     - one per bank
     - the bank performs an access at E3
   * - ``command_taken``
     - one per requester
     - the requester's entry was taken, which is also the credit pulse ``req_credit``
   * - ``command_bank``
     - 16 per requester, one-hot
     - the bank granted to the requester, which also tells each bank its owner
   * - ``command_slot``
     - 8 per requester, one-hot
     - the queue slot of the taken entry
   * - ``command_write_slot``
     - 8 per requester, one-hot
     - the same slot for a write, zero for a read

In the cycle after E2 the row, write flag, data and tag are read from that slot and selected for each bank by its owner, so no wide select sits on the matching path.
The data has its own select, so the 64-bit select does not load the others, and a read gives the SRAM zero data.
At E3 the return pipeline registers, for each requester, the granted bank as a one-hot select (cleared for a write), the tag and the write flag.
At E4 that select picks the granted bank's read data, so the return path has no search.

Ports
~~~~~

A requester sees only its port.

.. list-table::
   :header-rows: 1

   * - Signal
     - Direction
     - Meaning
   * - ``issue_valid``
     - in
     - a request is offered
   * - ``issue_ready``
     - out
     - a credit is available and the port is not in reset
   * - ``issue_write``, ``issue_addr[11:0]``, ``issue_wdata[63:0]``, ``issue_tag[4:0]``
     - in
     - the request, taken when ``issue_valid`` and ``issue_ready`` are both high
   * - ``resp_valid``
     - out
     - a response, from the E6 register
   * - ``resp_write``
     - out
     - the response is a write acknowledge
   * - ``resp_tag[4:0]``
     - out
     - the tag of the request answered
   * - ``resp_rdata[63:0]``
     - out
     - read data, 0 in a write acknowledge

Between the ports and ``xtr_xbar`` the requests (``req_*``) and responses (``rsp_*``) are flat vectors, with requester r in bits ``r*W +: W``.
``req_credit[r]`` is a registered pulse that returns one credit to requester r.
The host requesters take their responses from the port's E6 register.
A channel takes the crossbar's E5 outputs (``rsp_*``) instead and writes each response straight into its destination, which is then its E6 register, so its port's response outputs are left open.

Bank mapping
~~~~~~~~~~~~

Word address ``addr[11:0]`` is in bank ``(addr[3:0] + addr[11:8]) mod 16`` at row ``addr[11:4]``.
The slot queue decodes the bank into a one-hot vector when an entry enters the first four positions, so the matching arbiter reads it from a register.

Slot queues
~~~~~~~~~~~

Each slot queue holds up to 8 entries.
The row, write flag, data, tag and bank number of an entry stay in one of 8 fixed slots from the cycle the request arrives until the cycle after it is taken, when the bank command reads them.
A new request goes into the lowest free slot.
A slot is freed at the E3 edge of its access, and the entry's credit returns later than that, so a queue never runs out of slots.

The age order is kept in 8 positions, position 0 the oldest, which hold only a valid bit and the slot number.
The first four positions, the window, also hold the bank as a one-hot vector.
When an entry is taken the positions behind it close up in the same cycle, and a new request is written behind the last entry kept.

An entry can be taken when it is in the window and no older entry of its queue targets the same bank.
The entry at position 0, the head, bids in round one of the matching and the other three window entries bid in round two.
The head is the oldest entry, and in round two the entries of one requester on one bank are granted together and the oldest is taken, so the same-bank rule needs no bank compare in the queue.
Entries behind a blocked entry can therefore go first, unless they need the same bank.

Matching
~~~~~~~~

The arbiter runs two rounds in the cycle between E1 and E2.

#. Round one: each queue head bids for its bank. Each bank that a head bids for grants one head by round robin over the requesters, starting at the requester after the one it granted last in round one. A granted head is taken. A requester bids with one entry only, so round one needs no accept step.
#. Round two: the banks that no head bid for are offered to the requesters whose head was not granted. Each such bank grants, in the same round-robin order, one requester with an entry for it in positions 1 to 3. A requester granted by several banks takes its oldest granted entry, and the other grants to it are void.

A bank's order moves on only with a round-one grant.
While a head waits, its bank is bid for by a head in every cycle, so the bank grants in round one in every cycle and passes over each other requester at most once.
A head therefore waits at most N + 1 cycles, and since every entry reaches the head of its queue unless it is taken before, no requester starves.
Round two uses only banks that no head wants, so it never delays a head.
Because a bank takes a requester's oldest entry for that bank, it serves each requester's entries in the order they were issued.

Credits
~~~~~~~

Each port starts with 8 credits after reset, spends one for each request it takes, and gets one back for each ``req_credit`` pulse.
``issue_ready`` is high while the count is above 0 and the port is not in reset.
The queue depth equals the credit count, so a queue never overflows.

A credit goes round a loop of four registers: the matched entry sets the credit register at E2, the port's counter adds it one edge later, a request can be taken into E0 at the next edge, and it reaches the slot entry at the edge after.
Four credits therefore carry one access per cycle for a requester alone, and five leave the one cycle to spare that the loop needs if a register is added.
The other three let a requester keep issuing while its entries wait, so the first four positions stay full behind a blocked entry.

Tags and responses
~~~~~~~~~~~~~~~~~~

The tag is 5 bits, chosen by the requester, and returns unchanged with the response.
The crossbar does not read it, so the tag must tell apart the requester's outstanding requests wherever their responses can come back out of issue order.

Every request is answered exactly once, in the E6 slot 4 cycles after its grant.
A read answers with ``resp_write`` low and the word read.
A write answers with ``resp_write`` high and ``resp_rdata`` of 0, in the same slot where a read would return its data.
The acknowledge means that the bank has performed the write, so a producer can use it to publish its tail.
A requester receives at most one response per cycle.

Ordering
~~~~~~~~

A bank performs one access per cycle, in grant order.
Accesses of one requester to one bank, and so to one address, are performed in the order that the requester issued them, so a read issued after a write to the same address returns the written word.
Accesses of one requester to different banks can be performed and answered in any order, and the tag tells the responses apart.
Accesses of different requesters to one address are performed in grant order, which depends on the traffic.
The outcome is that of some order that keeps each requester's own order.
A requester that needs its write to be seen by another requester first waits for the write acknowledge and then publishes, as the ring publication rules require.

Bank SRAMs
~~~~~~~~~~

Each bank is one ``fakeram_256x64`` macro behind ``xtr_bank_ram``, placed as ``u_xbar.g_bank[b].u_bank.u_ram``.
The SRAM captures ``ce_in``, ``we_in``, ``addr_in`` and ``wd_in`` at the rising clock edge (E3).
A write replaces the whole word.
``rd_out`` shows the addressed word's content from before the edge on a read and on a write, and keeps its value in a cycle without ``ce_in``.
The crossbar never uses ``rd_out`` after a write, because a write acknowledge carries zero data.
The Liberty model gives 218 ps from clock to ``rd_out`` and 50 ps setup and hold on every input.
The behavioural model ``tb/models/fakeram_256x64.sv`` follows these rules and replaces a written word rather than ORing into it.

Reset
~~~~~

``rst`` clears the positions and slot busy bits of every slot queue, every port's E0 valid bit, credit count (to 8) and E6 valid bit, the bank command valid and taken bits at E2, the select and return valid bits from E3 to E5, and the round-robin order of every bank, which restarts at requester 0.
A reset of one cycle is enough.
Requests in flight are lost without a response.
A write whose bank command was registered before the first reset edge is still performed by its bank at that edge, so you can't assume it was dropped.
The SRAM contents are kept.
A request can be issued in the first cycle after ``rst`` falls.

Sizing by the cycle model
~~~~~~~~~~~~~~~~~~~~~~~~~

The queue depth, the credit count and the arbiter's rounds were set with the crossbar cycle model (``model/xbar_cycle.py``), which models the pipeline, queues, credits and arbiter above cycle by cycle.
Every channel offers a request in every cycle, and the host requesters offer at the rate of one 128-bit beat per 400 MHz host cycle through 8-beat FIFOs.
The goals are at least 95% of cycles granted for every channel, at least 95% of the host beat rate each way, and an uncontended latency of exactly 6 cycles.

.. list-table:: Lowest channel share and lowest host rate, N = 6, 10,000 cycles
   :header-rows: 1

   * - Arbiter
     - Queue and credits
     - Sequential
     - In step
     - Mixed
     - Random
     - Sustained
   * - queue heads only
     - 8
     - 99.0 / 98.7
     - 61.7 / 98.2
     - 81.8 / 91.7
     - 76.6 / 89.6
     - 75.6 / 93.6
   * - first four, one round
     - 8
     - 99.8 / 91.8
     - 79.8 / 95.6
     - 87.4 / 92.7
     - 85.3 / 98.0
     - 85.3 / 98.8
   * - first four, two rounds
     - 8
     - 99.9 / 100.0
     - 99.9 / 100.0
     - 98.8 / 99.6
     - 98.0 / 100.0
     - 98.2 / 99.9
   * - heads, then one round
     - 6
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 97.5 / 99.7
     - 96.1 / 100.0
     - 97.7 / 100.0
   * - heads, then one round
     - 8
     - 100.0 / 100.0
     - 100.0 / 100.0
     - 98.7 / 99.7
     - 97.8 / 99.9
     - 99.0 / 100.0

One round of grant and accept misses the channel goal in every case but sequential streams, because a requester granted by several banks voids all but one of those grants.
A second round gives those banks to requesters that got nothing, and it brings every case above the goals.
Taking only the heads in round one does as well as two full rounds (at most 0.2 points lower, and 0.8 points higher in the sustained workload), and it needs no accept step before round two.
Eight entries and credits keep almost 3 points of margin in every case, where six leave 1.1.
At N = 4 and N = 7 the lowest channel share is 99.4% and 96.1% (random banks), and both host rates stay at or above 99.3%.

Timing
~~~~~~

Matching lies between E1 and E2, so this is the deepest stage of the crossbar.
Its endpoints are the E2 registers, the queue positions and the round-robin orders.
The window keeps each entry's bank as a one-hot register, and each bank keeps its round-robin order as a precedence matrix (one bit for each pair of requesters), so a round-one grant is an AND-OR of registered bits and no adder, comparator or priority encoder sits on that path.
What round two needs besides round one's result is found from registers alongside round one: for each window entry, whether a head bids for its bank, and which requesters bid for the same bank and come before this one there.
Round one's result then only masks these, so no select from banks back to entries follows it.
The granted positions steer each queue position through one 2:1 select, whose inputs (close up, or keep and append) are prepared from registers.
E2 to E3 holds the slot select, the owner select and the wire from the spine centre to the bank pins.
E3 to E4 holds the 218 ps SRAM output delay, the wire back to the spine centre and a 16-way AND-OR select by the registered grant.
