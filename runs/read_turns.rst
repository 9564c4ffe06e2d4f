Turns on the egress, a register access cut by a core reset, and a limit change at a full ring
===========================================================================================

Three faults of the RTL that was signed off at commit 2270ac2 were mended in commits 8cf89a6, 8168549, ceea447, 4c4cf68 and 9e748fb (review rows DR-27 to DR-29).
Each has a bench test that fails on commit 6f73a4a and passes after the mend.
All three mends go into one new implementation, started from an empty build folder.

Faults, causes and mends
------------------------

The egress rate of records whose length changes (DR-29).
The read requester read each record's header first, and a channel's next record could be placed only once that header had come back.
The read-ahead of commit d94150c placed it at the channel's last length, so a channel alone with changing lengths waited out every wrong guess, and a wrong guess of a channel that read ahead dropped the queue of every channel.
The requester now serves channels in turns.
A turn reads the channel's ring as one stream up to the published tail, which always lies at a record end, so no read waits for a header.
The record ends are found one cycle after each beat completes, from the length in the header of its record, and that mark sets the beat's last flag before the host side sees the beat.
While no other channel waits, the turn follows the growing tail; once one waits, the turn ends at the tail seen then.
The interface's rule of one record each in round robin becomes turns in round robin.

The first version put the end of the current turn in front of the pick of the next one, which ``make sta-synth`` timed at -40.7 ps at SS before wires::

    u_host.u_read.next_pos[10]$_DFF_P_/D (DFFHQNx1_ASAP7_75t_R) 1131.17 1171.84  -40.67 (VIOLATED)

Commit 9e748fb drops the pick made in the cycle that a turn starts instead, and the requester's worst path then has +230 ps.

A register access cut by a core reset (DR-28).
The bridge kept its done level through a core reset, and the port took the answer while its two-flop copy of the reset was still low.
A write answered just before the reset was therefore acknowledged in the first two ``cfg_clk`` cycles of the reset, or after it, with its effect cleared, and a read returned the value from before the reset.
A cycle-based decision in ``cfg_clk`` cannot see a reset that fell less than two edges ago, so ``core_rst_n`` now has a reset synchronizer of its own on ``cfg_clk`` that clears ``reg_ack`` and ``reg_rdata`` at once, and the core reset clears the done level.
An acknowledge that the master has not taken when the reset falls is withdrawn, and the request that the master still holds is performed again after the reset.
With that clear alone, the synchronous clear by ``cfg_rst`` folded into the flops' next state, and ``make checks-reset-reach`` failed::

    reset_reach: miss reg_ack (1 bits) is not cleared by u_reset.u_cfg_reset_sync.released, which reaches its next state
    reset_reach: miss reg_rdata (32 bits) is not cleared by u_reset.u_cfg_reset_sync.released, which reaches its next state

Commit 8168549 clears the two outputs asynchronously with either reset, and the check passes.
A false path from the two reset ports to ``reg_ack`` and ``reg_rdata`` was added with the first version and taken out again, because ``signoff run --early`` on the placed database found that it matches no path (the timing tool does not trace a path through a flop's asynchronous clear to its output)::

    fail paths: 1 of 16 exceptions match no path in any mode: set_false_path at flow/sdc/xtr.sdc:162

That cost one more start of the flow from global placement.

A ``MAX_TXN`` rise at a full queue ring (DR-27).
``ingress_ready`` was decided at one edge against the ``host_clk`` copy of the limit, and the beat was classified one edge later against the limit of that edge.
A rise between the two turned a beat that needed no credit into a data beat, written past the ring's room.
The oversize flag is now formed with each ready and carried with the beat.

Tests before and after
----------------------

.. list-table::
   :header-rows: 1

   * - Test
     - Commit 6f73a4a
     - After the mends
   * - bench ``egress_mixed``, A, B and C from one channel alone, N = 4 to 7
     - 56.4%, 44.4%, 81.6%
     - 100% each
   * - bench ``egress_mixed``, A and B from every channel
     - 96.2% and 42.6% at N = 4, 93.0% and 40.9% at N = 7
     - 100% each
   * - bench ``egress_mixed``, D from every channel
     - 97.4% to 99.8%
     - 100%
   * - bench ``reset_access`` (in ``resets``), N = 4 and 7
     - 16 errors: acknowledges 2.5 to 19.2 ns into the reset, a lost write, a stale read
     - pass: of 48 positions each, 34 acknowledged before the reset, 14 after, none during it
   * - bench ``max_txn_rise`` (in ``ring_writes``), N = 4 and 7
     - 40 errors: ten sweep steps left 66 words in a 64-word ring
     - pass
   * - register unit tests ``core_cut`` and ``core_sweep``, four clock phases
     - fail at every phase
     - pass: 32 before, 16 after, none during the reset
   * - host unit test ``limit_rise``
     - fail (66 words)
     - pass
   * - host unit test ``order`` (rewritten for turns)
     - not run on the old rule's RTL
     - pass: turns 1, 2, 3, 4, 5, 0 at N = 6

Case D as the bench builds it passes on commit 6f73a4a as well, so it does not show the fault of that commit by itself.
The egress figures at N = 4 to 7 come from ``make checks-egress-mixed`` on commit e2fc0ca's bench with the RTL of commit 9e748fb.
The register and reset tests were run again on commit 8168549.

Synthesis
---------

The flow's synthesis of commit 8168549 has 124,719 cells and 24,425 flip-flops, against 131,239 and 25,514 before, since the header queue and its read-ahead are gone.
41 flip-flops have an asynchronous clear and no scan twin: the eight of the reset synchronizers and the register port's 33 output flops.
