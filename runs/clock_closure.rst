Clock-pin slew and port register arrival
========================================

The clock tree stage was run on its own on the placement of commit 75372ab (``place.odb`` of ``make place``), with 4 threads, to meet two clock limits of sign-off.
Every register and SRAM clock pin must see a slew of at most 60 ps at TT.
Every register on a port path must lie within 5% of the period or 30 ps of the mean register arrival of its clock, at SS and at FF.
For core_clk that is 58.8 ps where the larger of the two counts and 30 ps where the smaller does.
The north strip also has the project's own limit of 30 ps from the strip's own mean.

The figures below were taken with OpenSTA on each stage database in the ``func`` mode, one session per corner, with ``estimate_parasitics -placement`` and the stage's own clock wire estimate (M5).
The slew is the worst rise or fall slew at any register or SRAM clock pin, with the TT Liberty.
The port registers were found as the project's port skew check finds them (``emu_*`` for the north strip on core_clk, ``ingress_*`` and ``egress_*`` for the south band on host_clk), and each register's arrival is taken midway between its early and late edge.
The table gives the farthest register from its clock's mean, and from its group's own mean in parentheses.

.. list-table::
   :header-rows: 1

   * - Run
     - Setup at SS (ps)
     - Hold at SS (ps)
     - Hold at FF (ps)
     - Clock-pin slew at TT (ps)
     - North at SS (ps)
     - North at FF (ps)
     - South at SS (ps)
     - South at FF (ps)
     - Design area (um2)
     - Hold buffers
     - Run time
   * - Committed stage
     - +2.7
     - +10.5
     - +7.1
     - 194.0
     - 79.4 (62.4)
     - 73.6 (62.0)
     - 42.6 (30.9)
     - 35.7 (26.8)
     - 35,871
     - 7,147
     - 13 min, 8 threads
   * - SRAM buffers, registers off upper nets, port leaves hung again
     - +3.0
     - +10.0
     - +7.6
     - 26.9
     - 67.8 (65.4)
     - 55.5 (50.3)
     - 62.1 (59.2)
     - 39.8 (41.3)
     - 35,859
     - 6,945
     - 22 min
   * - SRAM buffers, registers off upper nets
     - +1.0
     - +12.3
     - +5.2
     - 25.9
     - 56.0 (40.5)
     - 43.8 (32.2)
     - 42.9 (30.9)
     - 36.0 (26.8)
     - 35,818
     - 6,372
     - 18 min

Setup and hold are the stage's own figures after its repair, and the first row is the stage of ``make cts`` at the same commit.
The west register port stays within 2.3 ps of the cfg_clk mean in every run.

Cause
-----

With the committed stage no register clock pin was slow.
The builder made 2,913 leaf nets, each driven by a ``BUFx8`` with 8.3 registers on average (at most 12) and 7 um of wire on average, and the worst of them had 26 ps at TT.
The four channel clock gates (``ICGx1``, 2,507 flops each) drive their own subtrees.
Their CLK pins had 31 ps and their leaves at most 34 ps.

Every clock pin over 60 ps sat on one of ten upper tree nets, driven by a ``BUFx12`` over 36 to 117 um of wire.
Nine of them carried the SRAM clock pins that the stage hangs on the tree after it is built, and one carried a single register that the builder had left there.
An SRAM clock pin is 25 fF in the SRAM's Liberty, so one to three of them at the far end of such a net slowed its edge badly.
The worst was this pair, on a net of 93 um that also feeds four tree buffers, with 194 ps at the clock pin of bank 1::

    [INFO FLW-0023] g_chan\[0\].u_chan.u_ucode.u_ram on clknet_5_14_0_core_clk_regs, 343 ps against a target of 336 ps
    [INFO FLW-0023] u_xbar.g_bank\[1\].u_bank.u_ram on clknet_5_14_0_core_clk_regs, 343 ps against a target of 336 ps

In the north strip the gated drive registers arrived at 387 to 415 ps at SS, around the core_clk mean of 403 ps, and the ungated sample registers at 402 to 482 ps (442 ps on average).
Their leaves hang on level-7 buffers that the builder placed in the spine below the SRAM row, about 110 um away, and one of those nets also carried the clock pin of bank 0.
Its registers were the latest, and the stage from that buffer through the long wire and the leaf took 120 ps, where a leaf elsewhere takes about 30 ps (capture clock of ``emu_sample[15]`` at SS)::

         7   50.8   53.5   30.5 1507.7 ^ clkbuf_7_42__f_core_clk_regs/Y (BUFx12_ASAP7_75t_L)
         7    5.0   25.5  120.0 1627.7 ^ clkbuf_leaf_232_core_clk_regs/Y (BUFx8_ASAP7_75t_L)
                    25.5    0.3 1628.0 ^ g_chan[0].u_chan.u_bfm.sample_pin[15]$_SDFF_PP0_/CLK (SDFHx1_ASAP7_75t_L)

The host tree spreads its south port registers about 30 ps either side of their own mean, with ``ingress_ready`` early and ``egress_data`` late.

Fix
---

Each SRAM now gets its own ``BUFx8``, placed on its clock pin and legalized with the tree.
The buffer is hung on the inner ungated core_clk tree buffer whose output, plus the buffer's own delay, comes nearest 60 ps ahead of the mean register arrival, with the same weight on distance as before.
The buffer's delay is measured after each of three passes, and each SRAM keeps the tree net that came nearest.
The four registers that the builder left on upper tree nets are moved onto the nearest leaf net below them.

This brings every clock pin under 60 ps at TT, the SRAM pins to about 26 ps, and takes the SRAM load off the nets that feed the north strip.
The ungated north registers now arrive at 419 to 460 ps at SS, still 37 ps late on average, and the north strip lies within 56.0 ps of the core_clk mean at SS and 43.8 ps at FF.
That meets the 5% reading (58.8 ps) by a narrow margin but not 30 ps, and the strip's spread about its own mean (40.5 ps and 32.2 ps) still misses the project's 30 ps.
The south band did not change, at 42.9 ps and 36.0 ps from the host_clk mean, well inside 5% of its 2.5 ns period but over 30 ps.
After repair, setup fell from +2.7 to +1.0 ps and hold at FF from +7.1 to +5.2 ps, with 775 fewer hold buffers and 53 um2 less area.

The SRAM clocks now arrive at 327 to 374 ps at SS against a target of 338 ps, so they lead the mean register arrival (404 ps) by 30 to 77 ps.
With the committed stage they arrived at 321 to 355 ps, 46 to 80 ps ahead of a mean of 401 ps.
A tree net with the latency that the extra buffer needs is seldom near the SRAM::

    [INFO FLW-0023] u_xbar.g_bank\[8\].u_bank.u_ram on clknet_4_5_0_core_clk_regs through sram_clock_buffer_18, 374 ps against a target of 338 ps

Trials that did not help
------------------------

Hanging the leaves of the port registers again, on the inner tree buffer that brought them nearest their clock's mean (94 of 167 leaves moved), made both groups worse.
Each moved leaf adds its wire to an inner net and delays that net's whole subtree, so the host_clk mean moved from 218 to 254 ps while the leaves were being placed against it (second row of the table).

Two more changes were run on the tree alone, without repair, and compared with the tree that had the SRAM buffers alone.
Moving the 64 tree buffers that lay more than 50 um of wire from the median of their loads to that median put the north strip 63.6 ps (49.2 ps) from the core_clk mean at SS and the south band 55.6 ps (39.8 ps), against 50.0 ps (34.8 ps) and 42.6 ps (30.9 ps) without it.
Swapping the 32 ``BUFx12`` tree buffers with more than 300 um of wire to their loads for ``BUFx24`` left the ungated north registers at a mean of 439 ps at SS, as late as without it (436 ps).

What was not checked
--------------------

Every figure comes from placement estimates.
No run was routed, no parasitics were extracted, and sign-off was not run, because no final database exists.
With the platform's average clock wire resistance in place of the stage's M5 estimate, the committed tree gave 96.8 ps (SS) and 78.9 ps (FF) from the core_clk mean for the north strip and 81.7 ps and 72.1 ps from the host_clk mean for the south band, and the tree of the third run 94.2 ps, 85.0 ps, 81.4 ps and 71.7 ps, so the port figures depend strongly on the clock wiring and only extracted parasitics can settle them.
In the third run the clock-pin slew was also read at SS (at most 37.2 ps) and FF (21.3 ps), but the constraints set no clock-path slew limit to hold it to.
The SRAM hold and read margins with the smaller lead were not looked at apart from the stage's repair.
The shift mode was not timed.
The second run shared the machine with the flow's detailed routing, which filled its memory and swap, and the third ran alone.
The first run of the third setup lost its database because its script was edited while it ran, and its rerun gave the same figures.
