Tile 04: where the hold buffers go
==================================

Tile run 6 carries 2,629 hold buffers, 8.9% of its 29,648 cells and 192 um2 of cell area. The repair after the tree inserted 2,574 of them and the repair after global routing 55. Each buffer was followed to the endpoints it serves and the worst FF hold path through it, on the routed database with its SPEF.

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Share
   * - Scan links between flops under different clock gates
     - 1,874
     - 71.3%
   * - Scan links inside one clock branch
     - 81
     - 3.1%
   * - Input ports (``hist_old_data`` 243, flags 228, ``cfg_*`` 100, ``evb_*`` 75, others 24)
     - 670
     - 25.5%
   * - Functional register to register
     - 4
     - 0.2%

Scan links
----------

The tile clock splits at its root into 16 clock gates and one ungated branch. Stitched by location, 2,237 of the 4,983 scan links (45%) joined flops of different branches. The mean arrival of the branches differs by at most 12 ps and the nominal launch-to-capture difference on those links averages 0 ps, but hold is checked with the 5% derate on both clock paths and the pessimism of the shared path is given back only above the split. Inside one branch about 19 ps is given back, across branches about 6 ps, and none where one side is ungated. A link needs a buffer once that net skew passes about 6 ps (29 to 31 ps of clock-to-output against 5 ps of hold time, 8 ps of uncertainty and the 10 ps margin). The crossing links averaged 16.2 ps of net skew, the links inside a branch 2.2 ps.

Fix: ``flow/lib/scan.tcl`` now orders each chain's strip branch by branch, each branch in its own lanes. The chains keep their lengths (1,247, 1,247, 1,247 and 1,246 flops). On tile run 6's floorplan, rerun through the tree stage with the new order and a setup margin of 10 ps (``make do-place do-cts`` in a scratch folder):

.. code-block:: text

    before  [INFO RSZ-0032] Inserted 2574 hold buffers.
    after   [INFO RSZ-0032] Inserted 749 hold buffers.

A common feed for all clock gates would cut the mean net skew on crossing links only from 16.2 to 11.6 ps, and no constraint can remove these buffers, since hold does not depend on the shift period and ``scan_en`` opens every gate in shift.

Input ports
-----------

The spine inputs, ``scan_in`` and ``rst`` have a minimum input delay of 0 ps against the register nearest the mean clock arrival, while their capture flops see the clock 16 to 27 ps later at FF. Each such port takes three or four buffers. The flags' -50 ps allows for a neighbouring tile's clock 70 ps early and costs up to six buffers a port. Estimates on the routed parasitics: a +20 ps minimum input delay on the spine inputs (every one is launched by a flop of the top, 29 ps or more of clock-to-output) would leave 123 buffers of 442, and balancing the tile clock pins 20 ps more closely would save about 70 flag buffers a tile. Neither was made: the first needs a matching minimum output delay held at the top, and the second a tighter top tree. They stand as the next steps.

Not done: the estimates for input delays and a common clock feed were not run through the flow, and the slow corner was not examined.

Tile run 7
----------

Tile run 7 (release build 1) was stitched branch by branch and repaired hold to 20 ps on estimates, up from 10 ps, so that detailed routing and flat timing keep a margin. It took 3,368 hold buffers after the tree and 2 after global routing, 11.1% of its 30,367 cells:

.. code-block:: text

    [INFO RSZ-0032] Inserted 3368 hold buffers.
    [INFO RSZ-0032] Inserted 2 hold buffers.

Against the 749 of the scratch run at 10 ps, the extra 10 ps of margin accounts for about 2,600 buffers. It gave +11.0 ps of hold at sign-off and +10.9 ps in flat timing. Which endpoints these buffers serve was not counted again on run 7.
