Crossbar cycle model runs
=========================

These runs set the crossbar's arbiter, slot queue depth and credit count before the RTL was written, and checked the arbiter again when its first round was cut to the queue heads for timing.
The model (``model/xbar_cycle.py``) steps the port, slot queues, matching arbiter, credit loop and return pipeline cycle by cycle.
``--arbiter rounds`` selects rounds of grant and accept over the whole window, and ``--arbiter heads`` (the default) a first round of queue heads only, followed by rounds of grant and accept.
Channels offer a request every cycle.
The host write requester is fed by one 128-bit beat per 400 MHz host cycle through an 8-beat FIFO, and the host read requester drains into an 8-beat FIFO at the same rate, with 3 core cycles for each crossing.
Five traffic cases were run: (a) sequential streams over each channel's own rings, (b) channels in step with the same offsets from their own ring bases, (c) random mix of queue reads and response writes, (d) random addresses, and (e) the sustained workload, in which each channel alternates a step access (drive read from its queue ring, or sample write into its response ring) with a pattern read of its rings.
Every run also checks that each bank serves each requester in issue order.

One round misses
----------------

The first run used the arbiter as planned, with one round of grant and accept.

::

    python3 model/xbar_cycle.py cases --arbiter rounds --iterations 1

    case traffic                chan min  host wr  host rd  lat avg lat max  queue  goal
    a    sequential streams        99.9%    91.6%    91.4%     9.98      27      8  MISS
    b    channels in step          77.1%   100.0%    96.2%    11.34      27      8  MISS
    c    mixed read and write      87.6%    97.9%    93.0%    10.77      34      8  MISS
    d    random banks              86.0%   100.0%    98.1%    10.57      43      8  MISS
    e    sustained workload        86.0%   100.0%    98.6%    10.46      34      8  MISS

A count of the lost cycles showed the cause.
Channels went without a grant in 14 to 18% of cycles although their queues mostly held three or four bidding entries, because several banks granted the same requester while others got nothing, and a requester can accept only one grant.
Deeper queues do not help, and at depth 8 they take bank time from the host requesters in case (a).
A second round of grant and accept among the banks and requesters left unmatched was added to the model, with the round-robin pointers moved by round one only.

Sweep
-----

::

    python3 model/xbar_cycle.py sweep --cycles 10000

The table gives the lowest channel share and the lowest host rate in percent, N = 6.
A star marks a missed goal.

.. list-table::
   :header-rows: 1

   * - Accept
     - Rounds
     - Queue and credits
     - (a)
     - (b)
     - (c)
     - (d)
     - (e)
   * - heads only
     - 1
     - 8
     - 99.0 / 98.7
     - 61.7 / 98.2 *
     - 81.8 / 91.7 *
     - 76.6 / 89.6 *
     - 75.6 / 93.6 *
   * - oldest
     - 1
     - 5
     - 99.9 / 98.3
     - 81.8 / 99.9 *
     - 87.4 / 97.0 *
     - 83.9 / 98.3 *
     - 81.8 / 98.7 *
   * - oldest
     - 1
     - 8
     - 99.8 / 91.8 *
     - 79.8 / 95.6 *
     - 87.4 / 92.7 *
     - 85.3 / 98.0 *
     - 85.3 / 98.8 *
   * - round robin
     - 1
     - 8
     - 92.5 / 97.6 *
     - 86.2 / 96.2 *
     - 84.7 / 89.6 *
     - 79.6 / 96.3 *
     - 82.5 / 96.3 *
   * - oldest
     - 2
     - 4
     - 98.8 / 98.4
     - 88.1 / 99.2 *
     - 86.2 / 94.5 *
     - 83.8 / 93.7 *
     - 83.0 / 94.7 *
   * - oldest
     - 2
     - 5
     - 99.9 / 100.0
     - 98.0 / 100.0
     - 94.8 / 99.6 *
     - 91.8 / 99.9 *
     - 92.1 / 100.0 *
   * - oldest
     - 2
     - 6
     - 100.0 / 100.0
     - 99.9 / 100.0
     - 98.1 / 100.0
     - 96.2 / 100.0
     - 96.9 / 100.0
   * - oldest
     - 2
     - 8
     - 99.9 / 100.0
     - 99.9 / 100.0
     - 98.8 / 99.6
     - 98.0 / 100.0
     - 98.2 / 99.9
   * - round robin
     - 2
     - 8
     - 99.4 / 99.7
     - 99.6 / 100.0
     - 98.8 / 99.7
     - 97.7 / 99.9
     - 98.8 / 100.0

The full sweep, with depths 4, 5, 6 and 8 for both accept rules and both round counts, is printed by the command above, together with the arbiter of heads first that is described further down.

Chosen configuration
--------------------

Two rounds, oldest-first accept, slot queue depth 8 and 8 credits.
The first RTL was built this way, and its first round was later cut to the queue heads (see Heads in round one).
Depth 6 meets the goals with 1.2 points to spare in case (d), and depth 8 keeps 3 points, which is the architecture's planned size.
Oldest-first accept is as good as round robin and needs only a four-way priority pick, and it keeps per-bank order without the queue comparing banks.

::

    python3 model/xbar_cycle.py cases --arbiter rounds --channels 4
    python3 model/xbar_cycle.py cases --arbiter rounds --channels 6
    python3 model/xbar_cycle.py cases --arbiter rounds --channels 7

.. list-table:: Lowest channel share, host write and host read rates (percent)
   :header-rows: 1

   * - Case
     - N = 4
     - N = 6
     - N = 7
   * - (a) sequential streams
     - 100.0 / 100.0 / 100.0
     - 100.0 / 100.0 / 100.0
     - 100.0 / 100.0 / 99.6
   * - (b) channels in step
     - 100.0 / 100.0 / 100.0
     - 100.0 / 100.0 / 100.0
     - 100.0 / 100.0 / 100.0
   * - (c) mixed read and write
     - 99.8 / 100.0 / 100.0
     - 98.9 / 100.0 / 99.6
     - 98.2 / 100.0 / 99.4
   * - (d) random banks
     - 99.3 / 100.0 / 100.0
     - 98.1 / 100.0 / 100.0
     - 96.8 / 100.0 / 99.9
   * - (e) sustained workload
     - 99.7 / 100.0 / 100.0
     - 98.3 / 100.0 / 100.0
     - 97.6 / 100.0 / 99.9

A second seed (``--seed 2``) at N = 6 gives the same figures within 0.2 points.
The highest latency seen under load is 31 cycles at N = 6 and 33 at N = 7.

Heads in round one
------------------

Synthesis of the first RTL put both rounds of grant and accept, the accept's select from banks back to entries and the queue update in one cycle, at -424 ps in the synthesis timing proxy (see the run record on crossbar timing).
In the new arbiter only the queue heads bid in round one.
Each head bank is granted to one head by round robin, with no accept step, and round two is one round of grant and accept for the other three window entries on the banks and requesters left.
The round-robin orders move in round one only, so a waiting head is passed over by each other requester at most once.

::

    python3 model/xbar_cycle.py cases --channels 4
    python3 model/xbar_cycle.py cases --channels 6
    python3 model/xbar_cycle.py cases --channels 7

    Traffic cases, N=6, Q=8, credits=8, arbiter=heads, accept=oldest, window=4, rounds=2, 20000 cycles
    case traffic                chan min  host wr  host rd  lat avg lat max  queue  goal
    a    sequential streams       100.0%   100.0%   100.0%     7.56      11      4   met
    b    channels in step         100.0%   100.0%   100.0%     7.80      11      5   met
    c    mixed read and write      98.6%   100.0%    99.7%     9.45      18      8   met
    d    random banks              97.9%   100.0%    99.9%     9.44      20      8   met
    e    sustained workload        99.0%   100.0%   100.0%     9.33      17      7   met
    RESULT goals met

.. list-table:: Lowest channel share, host write and host read rates (percent), heads in round one
   :header-rows: 1

   * - Case
     - N = 4
     - N = 6
     - N = 7
   * - (a) sequential streams
     - 100.0 / 100.0 / 100.0
     - 100.0 / 100.0 / 100.0
     - 100.0 / 100.0 / 100.0
   * - (b) channels in step
     - 100.0 / 100.0 / 100.0
     - 100.0 / 100.0 / 100.0
     - 100.0 / 100.0 / 100.0
   * - (c) mixed read and write
     - 99.7 / 100.0 / 100.0
     - 98.6 / 100.0 / 99.7
     - 97.8 / 100.0 / 99.3
   * - (d) random banks
     - 99.4 / 100.0 / 100.0
     - 97.9 / 100.0 / 99.9
     - 96.1 / 100.0 / 99.8
   * - (e) sustained workload
     - 99.8 / 100.0 / 100.0
     - 99.0 / 100.0 / 100.0
     - 98.0 / 100.0 / 100.0

Every case meets the goals at every channel count.
Against two full rounds the lowest channel share is at most 0.7 points lower (case (d), N = 7) and up to 0.7 points higher (case (e), N = 6).
The highest latency under load falls from 29 to 17 cycles in case (e) at N = 6 and from 33 to 22 in case (d) at N = 7, because a head waits for at most N + 1 other grants.
A second seed (``--seed 2``) at N = 6 gives the same figures within 0.2 points.
In the sweep, depth 6 meets the goals with 1.1 points to spare and depth 8 with 2.8.

::

    heads    oldest  4       2      6      100.0/100.0  100.0/100.0   97.5/ 99.7   96.1/100.0   97.7/100.0
    heads    oldest  4       2      8      100.0/100.0  100.0/100.0   98.7/ 99.7   97.8/ 99.9   99.0/100.0
    heads    rr      4       2      8      100.0/100.0  100.0/100.0   98.8/ 99.8   97.7/100.0   98.7/100.0

Latency and credit loop
-----------------------

::

    python3 model/xbar_cycle.py latency
    python3 model/xbar_cycle.py latency --channels 7

    Uncontended latency, 8 requesters x 16 banks: min 6, max 6 cycles
    credits   loop 4 regs  one more register
    3               75.0%              60.0%
    4              100.0%              80.0%
    5              100.0%             100.0%
    6              100.0%             100.0%
    8              100.0%             100.0%

Every requester and bank pair takes exactly 6 cycles without contention, at N = 6 and at N = 7.
A requester alone needs 4 credits for one access per cycle, and 5 if one register is added to the credit loop.

What the model leaves out
-------------------------

The model has no channel stalls, drive buffer limits or ring-full conditions, so channels offer without pause.
Host transactions are fixed at 16 words and host read records at 16 words, and the host FIFO crossings are a fixed 3-cycle delay rather than Gray-pointer synchronizers.
Timing is not modelled, and the run record on crossbar timing gives it for the RTL.

Trial synthesis of the RTL
--------------------------

The first RTL kept each entry's row and data in its queue position and registered the full bank command at E2.
A logic-only synthesis (yosys and ABC to the LVT cells at the SS corner, resized by OpenROAD without placement or wires) showed the matching stage far over the period, with the worst endpoints in the queues.

::

    first RTL, before resizing:    wns max -1243.24
    after 2,800 resizer moves:     WNS -111.3 ps, 7,447 failing endpoints (stopped at the time limit)

The taken entry's 64-bit select and the close-up of every 90-bit queue position both hung on the end of the second round, with fanouts near 100.
The RTL was changed so that the row and data stay in fixed slots and only the bank, tag, write flag and slot number move through the positions.
E2 now registers which requester owns each bank and which slot each requester's entry sits in, and the row and data are selected after E2.
Each bank's round-robin order was then kept as a precedence matrix instead of a pointer mask, which makes each grant a single AND-OR of the bids. The unit test's grant counts and latencies did not change by one, as expected of the same order.

.. list-table:: Crossbar at N = 6, LVT at SS, no placement
   :header-rows: 1

   * - RTL
     - Cells
     - Flops
     - WNS after resizing
     - Failing endpoints
   * - row and data in positions, pointer masks
     - 34,815
     - 8,880
     - -111 ps (not finished)
     - 7,447
   * - fixed slots, pointer masks
     - 38,296
     - 8,544
     - -37 ps
     - 479
   * - fixed slots, precedence matrices
     - 40,954
     - 8,880
     - -14 ps
     - 130

The remaining worst paths still run through both rounds into the queue positions (23 gates).
They have no wire delay yet, so E1 to E2 must be closed on the placed design with the matching logic kept together at the spine centre and faster cells on that cone.
The crossbar is also about twice the 19,000 cells of the plan's estimate, which moves the choice of the channel count.
The trial ran from a script kept outside the repository, and the flow's own synthesis supersedes these figures.

