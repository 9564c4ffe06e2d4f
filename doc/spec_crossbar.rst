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
     - bank command register (owner and slot), grant register
     - ``xtr_xbar``, ``xtr_xbar_return``
     - spine centre
   * - E3
     - SRAM captures address and data
     - ``xtr_bank_ram``
     - bank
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

The bank command register at E2 holds, for each bank, a valid bit and the requester that owns the access, and for each requester the queue slot of its taken entry.
The row, write flag and data go from that slot to the SRAM pins in the cycle after E2, through a select by these registers, so no 64-bit select sits on the matching path.
The grant register at E2 holds, for each requester, which bank it was granted, its tag and whether it is a write.
It moves to E3 beside the SRAM access, and at E4 it selects the granted bank's read data for that requester, so the return path has no search.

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
The slot queue decodes the bank into a one-hot vector when it writes the entry, so the matching arbiter reads it from a register.

Slot queues
~~~~~~~~~~~

Each slot queue holds up to 8 entries in age order, and an entry leaves from any of the first four positions.
The entries behind it close up in the same cycle and a new request is written behind the last entry kept.
Only the bank, tag, write flag and slot number of an entry move with its position.
The row, write flag and data stay in one of 8 fixed slots from the cycle the request arrives until the cycle after it is taken.
A slot is freed when its entry is taken, and a new request goes into the lowest slot that was free before that edge.
So the earliest request written into a freed slot arrives at the same edge at which the SRAM captures the slot's old contents.
An entry bids for its bank when it is among the first four of its queue and no older entry of its queue targets the same bank.
Entries behind a blocked entry can therefore go first, unless they need the same bank.
The RTL lets every one of the first four entries bid and leaves the same-bank rule to the accept step below, which gives the same grants without a bank compare in the queue.

Matching
~~~~~~~~

The arbiter runs two rounds of grant and accept in the cycle between E1 and E2.

#. Grant: each bank picks, by round robin over the requesters, one requester that has a bidding entry for it. The round starts at the requester after the one that last took the bank in round one.
#. Accept: a requester granted by several banks takes its oldest granted entry. The other grants to it are void.
#. Round two repeats grant and accept for the banks that were not taken and the requesters that took nothing, in the same round-robin order.

A bank's order moves on only when its round-one grant is accepted.
So a requester that keeps bidding for a bank is granted it after at most N + 1 accepted grants to other requesters, and no requester starves.
Because entries of one requester on one bank are granted together and the oldest is taken, a bank serves each requester's entries in the order they were issued.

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

``rst`` clears the positions and slot busy bits of every slot queue, every port's E0 valid bit, credit count (to 8) and E6 valid bit, the credit registers, the bank command valid bits, the grant, select and return valid bits from E2 to E5, and the round-robin order of every bank, which restarts at requester 0.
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
     - 6
     - 100.0 / 100.0
     - 99.9 / 100.0
     - 98.1 / 100.0
     - 96.2 / 100.0
     - 96.9 / 100.0
   * - first four, two rounds
     - 8
     - 99.9 / 100.0
     - 99.9 / 100.0
     - 98.8 / 99.6
     - 98.0 / 100.0
     - 98.2 / 99.9

One round of grant and accept misses the channel goal in every case but sequential streams, because a requester granted by several banks voids all but one of those grants.
The second round gives those banks to requesters that got nothing, and it brings every case above the goals.
Eight entries and credits keep at least 3 points of margin in every case, where six leave 1.2.
Accepting the oldest granted entry does as well as a round-robin accept and needs less logic, and it keeps each bank's order by itself.
At N = 4 and N = 7 the lowest channel share is 99.3% and 96.8% (random banks), and both host rates stay at or above 99.4%.

Timing
~~~~~~

The two rounds of grant and accept lie between E1 and E2, so this is the deepest stage of the crossbar.
Its endpoints are the small E2 registers, the credit registers, the positions of each queue (31 bits each) and the round-robin state.
The queue keeps each entry's bank as a one-hot register, and each bank keeps its round-robin order as a precedence matrix (one bit for each pair of requesters), so a grant is an AND-OR of the bids and no adder, comparator or priority encoder sits on that path.
E2 to E3 holds the slot select, the owner select and the wire from the spine centre to the bank pins.
The slot register that a new request overwrites at E3 feeds the SRAM inputs that capture at the same edge, so those paths need their hold margin, which the SRAM clock running ahead of the register clock provides.
E3 to E4 holds the 218 ps SRAM output delay, the wire back to the spine centre and a 16-way AND-OR select by the registered grant.
