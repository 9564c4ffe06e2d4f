Floorplan and pins at four and seven channels
=============================================

The floorplan and pin scripts were run at N = 4 and N = 7 (``make channel-counts``), from synthesis of the full RTL with ``NUM_CHANNELS`` overridden, to show that the pin plan and the row order follow the channel count.
Each run's pin database was then held to the floorplan targets by ``flow/check_floorplan.py``.
Placement was not run at these counts.

The first attempt at N = 7 spread the spare width of the widened core evenly between the row A slots, and two microcode macros missed their pin segments:

::

    floorplan: row A order u0 p0 u1 u2 p1 u3 p2 u4 u5 p3 u6, microcode at most 22.9 um from its segment centre
    check_floorplan: FAIL microcode 2 centre 91.9 um lies outside its pin segment
    check_floorplan: FAIL microcode 4 centre 227.8 um lies outside its pin segment

The segments at N = 7 are 44.6 um wide, so 22.9 um from the centre is outside.
The script now moves each microcode slot toward its own segment and pushes the pairs along, then pulls the row back from the east edge, and it sizes the bands from the row gaps that this leaves.
The same change made a pair at either end of row A sit flush with the core edge, which the first N = 4 floorplan had missed.

.. list-table::
   :header-rows: 1

   * - N
     - Cells
     - Area (um2)
     - Core (um)
     - Row A order
     - Worst microcode offset (um)
     - Check
   * - 4
     - 114,735
     - 16,138
     - 265.68 x 203.58
     - p0 u0 p1 u1 p2 u2 u3 p3
     - 19.3 of 33.2
     - 2,842 passed, 0 failed
   * - 6
     - 157,675
     - 22,018
     - 299.16 x 229.50
     - u0 p0 u1 p1 u2 u3 p2 u4 p3 u5
     - 17.9 of 24.9
     - see the first floorplan run
   * - 7
     - 182,446
     - 25,278
     - 312.12 x 239.22
     - u0 p0 u1 p1 u2 u3 p2 u4 u5 p3 u6
     - 18.1 of 22.3
     - 4,018 passed, 0 failed

At N = 4 the spine stays at its 30 um wiring minimum, so the starting utilization is 0.448, below the 47% of the other bands, and the check takes no lower bound there.
The centre pins sit at the boundary after segment N/2 rounded down (x = 135.00 um at N = 4, 135.93 um at N = 7), and the requester count and tag width at each N are the RTL's.
Even at N = 4 the cell count is above the locked limit of 96,000, so the channel count cannot be chosen from the cell count alone.
