First synthesis and the number of lanes
=======================================

The whole RTL was synthesized at full size with eight MAC lanes, the planned value, and then with four, to choose the number of lanes as the plan asks: 4, 8 or 16, whichever brings the slice nearest 32,000 cells. Both runs used ``make synth`` (slow-corner Liberty, the flow SDC at 7.5 ns, registers kept by name), with each unit kept as its own module so that the netlist can be counted by unit.

.. list-table:: Cells and flip-flops by unit (eight lanes, then four)
   :header-rows: 1
   :widths: 36 14 14 14 22

   * - unit
     - cells, 8 lanes
     - cells, 4 lanes
     - flip-flops, 8 lanes
     - plan (cells / flip-flops)
   * - receiver, timer, record
     - 963
     - 945
     - 274
     - 2,200 / 300
   * - cluster engine
     - 22,082
     - 22,404
     - 4,896
     - 10,000 / 2,250
   * - register file and comparators
     - 9,085
     - 9,227
     - 1,065
     - 8,000 / 1,060
   * - match, objects, sorter
     - 12,381
     - 12,543
     - 918
     - 9,000 / 900
   * - network
     - 8,347
     - 5,396
     - 1,242
     - 6,000 / 950
   * - ring, configuration, status
     - 1,431
     - 1,423
     - 364
     - 1,800 / 450
   * - top level (SRAM output registers, synchronizers, clock gates)
     - 1,496
     - 1,377
     - 301
     - not planned
   * - total
     - 55,785
     - 53,315
     - 9,060
     - 37,000 / 5,900

The four-lane count is from the RTL as committed with this record; the eight-lane count is from the same RTL before the last unit fixes, about 500 cells apart.

Both counts are far above the customer's estimate of 32,000, and four lanes is the nearer, so ``MAC_LANES`` is 4. The event interval P is then 1,088 cycles and the fixed latency D is 1,160 cycles, against the limit of 1,184. The output multiplier (finding R12) is inside the network's count.

The excess is in the cluster engine, at 2.2 times its planned size. Its two pipes hold more rows than the plan allowed: the calorimeter pipe keeps a nine-row tower window, a five-row delay line for the hadronic layer and five wrap rows for each layer, and the chamber pipe keeps the hit map with its pseudo-energy and maxima rows, because rows 0 to 2 of each layer can only be decided once row 31 has arrived. These buffers are the first place to look if the size must come down. The match unit is also above plan (9,471 cells), mostly in the three per-layer selection trees and their middle registers.
