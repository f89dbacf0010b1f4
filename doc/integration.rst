Integration
===========

The slice is delivered as the hard macro ``l2t_slice``, which the chip places four times, stacked north to south. Each slice takes the event stream from the hit receiver that abuts its west edge and sends its trigger record east across the die to the decision merger. The slices share one register ring and nine scan chains, which run from the south edge of each slice to its north edge and on into the slice above. Ports, layouts and registers are defined in the interface document, and the floorplan in the specification (section Floorplan).

Outline
-------

The slice is a rectangle of 2393.28 x 1198.26 um (2,867,772 um2), its long side west to east, with the origin at its south-west corner. The core is 2383.68 x 1190.70 um, 4.80 um inside the west and east edges and 3.78 um inside the north and south edges. The signal pins are on Metal3 (west and east edges) and Metal2 (north and south edges), and the supply pins are the TopMetal1 straps. The slice routes signals on Metal1 to Metal5 and uses nothing above TopMetal1. These figures are fixed for this RTL and the same in every layout of it.

Speed grades
------------

The slice comes in two speed grades, 133 MHz (``core_clk`` at 7.5 ns) and 150 MHz (6.666 ns), which are the same layout and the same views. The chip picks a grade by the period at which it clocks ``core_clk`` and by the chip SDC files that it reads. Release 1.4.1 signs off both grades on one filled GDS (SIGNOFF PASS for each, also with ``--release``, run record release-1.4.1), so the chip team may order either. It is release 1.4's netlist laid out anew from the clock tree on, so that every clock net keeps the SDCs' 0.25 ns transition limit on clock paths, which release 1.4's tree broke at six pins. Release 1.4 is a new layout, on the floorplan of the earlier releases, of the RTL with the ring bridge's access decision mended (interface document, section Concurrent requests), with decap cells in place of most filler cells and with metal fill (section Metal fill and density), signed off on the kit's own Liberty of the standard cells (revision 0.1.4), from which the Liberty models are written too (specification, section Cell library). Release 1.3.1 signed off release 1.3's layout with the same fill, release 1.2 both grades on that layout without fill, and release 1.1 the 133 MHz grade alone. Views of earlier releases must not be mixed with release 1.4.1's.

Each grade is signed off at the kit's corners below and nowhere else. Setup, transitions and capacitances hold at the slow corner, hold at the slow and the fast corner, and power and drop are given at the typical corner. A chip that runs the slice outside 1.08 to 1.32 V or outside -40 to 125 C runs it where neither grade is signed off.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - what the grade asks of the chip, and what it gives
     - 133 MHz grade
     - 150 MHz grade
   * - ``core_clk`` period at the pin
     - 7.5 ns (a longer period only adds setup margin)
     - 6.666 ns (the same)
   * - chip SDC files (``make views``)
     - ``l2t_slice.func.sdc``, ``l2t_slice.ring.sdc``, ``l2t_slice.shift.sdc``
     - ``l2t_slice_150.func.sdc``, ``l2t_slice_150.ring.sdc``, ``l2t_slice_150.shift.sdc``
   * - clock uncertainty kept in the chip SDC
     - 225 ps setup, 50 ps hold
     - 225 ps setup, 50 ps hold
   * - setup, slow corner (1.08 V, 125 C), 5% on-chip variation
     - +1.217 ns
     - +0.383 ns
   * - hold, fast corner (1.32 V, -40 C)
     - +0.038 ns
     - +0.038 ns
   * - change with the fill counted as grounded metal (the project's extraction and timing)
     - setup -0.092 ns, hold +0.021 ns
     - setup -0.092 ns, hold +0.021 ns
   * - ``ev_*`` budget of the chip, from the hit receiver's clock to the slice's pin
     - 3.0 ns (the slice keeps 4.5 ns)
     - 3.0 ns (the slice keeps 3.666 ns)
   * - ``rec_*`` budget of the chip, from the slice's pin to the merger's register, setup included
     - 3.75 ns at 20 fF (the slice keeps 3.75 ns)
     - 3.75 ns at 20 fF (the slice keeps 2.916 ns)
   * - ``ring_clk``, scan shift, reset rules
     - 50 ns, 40 ns, section Clocks and resets
     - the same
   * - latency D and end-marker spacing with N = 4
     - 8.70 us and 8.16 us (1,160 and 1,088 cycles)
     - 7.73 us and 7.25 us (the same cycles)
   * - power on the sustained workload, typical corner
     - 8.15 mW (8.36 mW with the fill)
     - 9.12 mW (9.35 mW with the fill)
   * - current bound for the chip's grid (vectorless, every net at half the clock rate, with the fill), typical and fast corner
     - 210 mW, 175 mA; 258 mW, 195 mA
     - 236 mW, 197 mA; 290 mW, 220 mA
   * - worst static drop from the TopMetal2 crossings, VDD and VSS
     - 0.14% and 0.10%
     - 0.16% and 0.11%

The slacks, power and drop are those of release 1.4.1's whole sign-off runs (run record release-1.4.1), whose extraction passes over the fill. The sign-off times the kit's revision 0.1.4 of the cells' Liberty since release 1.3.1 (release 1.3's sign-off timed the flow platform's older copy, revision 0.1.3, which read 0.163 ns more setup slack on that layout), and the chip should time the slice's models with revision 0.1.4 too. The change with the fill comes from the project's own extraction, which counts each fill shape as grounded metal, and its own timing of the routed paths (``make fill-timing``, run release-1.4.1), on the same Liberty as the sign-off: both grades keep setup and hold at every corner and mode with the fill (setup +1.125 and +0.291 ns). The power with the fill comes from the same extraction (``make current-bound``, run release-1.4.1). The port budgets count from the mean arrival of each clock at the slice's registers, as section Timing at the ports explains; the chip SDC of each grade carries them against the clock pin. The budgets of the chip are the same in ns at both grades, so at 150 MHz the whole shortening of the period falls inside the slice, which the sign-off of that grade covers. The current bounds are estimated on the released, filled layout (specification, section Power): at 150 MHz and the fast corner the bound is 220 mA, 10% over the 200 mA for which the slice's straps are sized, which the straps still carry within the slice's share of the drop (section Power).

Views
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - view
     - content
   * - GDS
     - full layout of the routed and filled slice, the SRAM macros merged in
   * - abstract LEF
     - outline, pins, obstructions on Metal1 to TopMetal1, and the supply pins on TopMetal1
   * - Liberty
     - timing models of the ports at the slow corner (1.08 V, 125 C) and the fast corner (1.32 V, -40 C), from the routed design with extracted parasitics, on the kit's Liberty of the standard cells (revision 0.1.4)
   * - netlist
     - Verilog netlist of the routed slice, scan chains included
   * - SPEF
     - parasitics of the routed slice
   * - SDC
     - one constraint file for each mode (``func``, ``ring`` and ``shift``) and speed grade, for timing the slice at the chip's level
   * - pin order file
     - every pin with its edge and its order along the edge

The Makefile builds every view from a clean checkout. The outline, the pin coordinates and the chain lengths come from the routed design, and their figures are recorded in the run records.

Building the views
~~~~~~~~~~~~~~~~~~

``make views`` writes the views of the final layout into ``build/views``.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - file
     - view
   * - ``l2t_slice.gds``
     - GDS, copied from the final layout
   * - ``l2t_slice.lef``
     - abstract LEF
   * - ``l2t_slice_slow.lib``
     - Liberty at the slow corner
   * - ``l2t_slice_fast.lib``
     - Liberty at the fast corner
   * - ``l2t_slice.v``
     - netlist
   * - ``l2t_slice_slow.spef``, ``l2t_slice_fast.spef``
     - SPEF of each corner, the extracted capacitance scaled by 1.12 and 0.88
   * - ``l2t_slice.pins``
     - pin order file
   * - ``l2t_slice.func.sdc``, ``l2t_slice.ring.sdc``, ``l2t_slice.shift.sdc``
     - the slice's constraints of each mode at 133 MHz, for the chip
   * - ``l2t_slice_150.func.sdc``, ``l2t_slice_150.ring.sdc``, ``l2t_slice_150.shift.sdc``
     - the same at 150 MHz, where only the period of ``core_clk`` and the bounds that follow it differ
   * - ``l2t_slice.manifest``
     - SHA-256 of every view

The Liberty models, the abstract, the netlist, the SPEF and the GDS serve both speed grades, because a model's arcs do not depend on the period (a model built at 6.666 ns came out the same as the one at 7.5 ns). Each Liberty model is written in a session that loads only its own corner's cell and SRAM libraries and SPEF, because with both corners loaded the fast model would take the slow clock-to-output. The models are built from a constraint file of their own (``l2t_slice.views.sdc``), which puts both clocks on their routed trees, holds ``test_mode`` low and leaves ``scan_en`` free. It sets no driving cell, load, uncertainty or derate, so that the chip applies its own once. Setup, hold and clock-to-output are given against the clock at the slice's clock pin and so include the latency of the tree, which the models also give as insertion delay. The SPEF and the models come from the flow's own extraction, which counts the fill shapes as metal beside the wires, so they include the fill's capacitance (the sign-off's extraction does not; section Metal fill and density).

The chip's SDC files keep the slice's clocks, uncertainty, case analysis and exceptions with their reasons, and leave out drivers, loads and on-chip variation, which the chip applies itself. The budgets of the specification count from the mean arrival of each clock at the slice's registers. The chip's files count them from the clock pin, as the Liberty models do, and add that corner's arrival from the routed trees, so the chip sets ``l2t_slice_corner`` to ``slow`` or ``fast`` before it reads a file. A file read without it stops with an error.

In the abstract, TopMetal1 carries the supply pins, and Metal1 to TopMetal1 are obstructed over the whole outline except around each pin, by its layer's spacing, because the slice's fill lies on each of these layers (section Metal fill and density). Nothing is drawn on TopVia2 or TopMetal2. The Liberty area is the area of the outline. The pin order file begins with two comment lines (the commit and layout run, then the column names), followed by one line for each of the 160 signal pins with its edge, its position along the edge in um (the centre of the pin), its layer and its name, separated by blanks. The edges follow each other west, north, east and south, and the pins of an edge are listed from south to north or from west to east. The supply pins are in the LEF only.

Every view names the commit and the layout run that it comes from (a comment at its head, or the manifest for the GDS, which holds no comment). ``make check-views`` compares the abstract and the pin order file with the final DEF, checks the Liberty models' arcs and limits and reads every SDC without a warning, and ``make check-view-timing`` compares the port slacks of the Liberty models under a top-level wrapper with those of the routed netlist and its SPEF within 10 ps. In run release-1.4 they agreed within 7.2 ps at every port, corner, mode and grade (``ring_out`` at the fast corner). The reset inputs have no input delay. The func and ring files bound them with one ``core_clk`` period from the pin to the synchronizers' recovery checks, counted from the clock edge at the clock pin as the models' recovery arcs are, so the models and the routed netlist give the same slack there (the specification, section Reset synchronizers). Compared port by port, the two reset inputs agree within 0.5 ps at both corners and both grades. The shift files keep a bound of one shift period with ``-ignore_clock_latency``, which the models do not cover, because they are built with ``test_mode`` low and so have no arcs through the reset bypass.

Placement and abutment
----------------------

The hit receiver abuts the west edge, so the ``ev_*`` wires are short and the receiver's output registers drive the slice's input registers directly. The merger sits across the die to the east, and the chip buffers the ``rec_*`` route within the budget below. The four slices are placed with the same x origin, one above the other. The ring and scan pins are at the same x on the north and south edges, so ``ring_out`` and ``scan_out`` of one slice lie straight below ``ring_in`` and ``scan_in`` of the slice above and join by short vertical wires. The clock and reset pins are on the north edge, in the gap between the two parameter SRAMs, and the test pins at its west end, so the chip must leave a routing channel above each slice to reach them.

Pins
----

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - edge
     - pins, in order
   * - west
     - ``ev_data[0]`` to ``ev_data[63]`` from south to north, then ``ev_valid``, ``ev_start`` and ``ev_end``
   * - east
     - ``rec_data[0]`` to ``rec_data[63]`` from south to north, then ``rec_valid``, ``rec_start`` and ``rec_end``, between the bias SRAM and the weight SRAMs
   * - north, west end
     - ``ring_out``, ``scan_out[0]`` to ``scan_out[8]``, ``scan_en`` and ``test_mode``, from west to east
   * - north, middle
     - ``core_clk``, ``core_rst_n``, ``ring_clk`` and ``ring_rst_n``, from west to east
   * - south, west end
     - ``ring_in``, then ``scan_in[0]`` to ``scan_in[8]``, each at the x of its partner on the north edge

The power pins are the vertical TopMetal1 straps, which cover the whole block. The pin order file is authoritative for the order and the LEF for the coordinates and layers.

Ring and scan chains
--------------------

The register ring enters the southernmost slice at ``ring_in`` and leaves the northernmost at ``ring_out``. A hop count of 0 addresses the first slice that a frame enters, so the southernmost slice is hop 0 and the northernmost hop 3. Each slice delays the stream by 60 ``ring_clk`` cycles, so a frame returns to the master about 240 cycles after it was sent.

The nine scan chains are chained the same way, ``scan_out[i]`` of one slice to ``scan_in[i]`` of the slice above. Chains 0 to 7 are on ``core_clk`` and chain 8 is on ``ring_clk`` in every slice, so chain 8 of the chip stays on ``ring_clk`` through all four.

Scan test
~~~~~~~~~

Every flip-flop of the slice is a scan flip-flop on one of nine chains, stitched by position after placement. Chains 0 to 7 hold 1,078 or 1,079 flip-flops on ``core_clk`` and chain 8 holds 159 on ``ring_clk`` (run fixed-outline). While ``test_mode`` is high, the reset inputs drive every flip-flop's reset directly in place of the synchronizers' outputs, so the tester holds both resets high as static levels during shift and capture. ``scan_en`` high selects the scan inputs and opens every clock gate, and the SRAMs are neither read nor written while it is high. Shift runs at 25 MHz (40 ns) on both clocks, which the tester must give without a fixed phase between them. The slice has no compression and no test points, and the SRAMs are not tested through scan (their built-in self-test ports are tied off).

The chip must deliver ``ring_clk`` to neighbouring slices with a skew smaller than the shortest delay from the ``ring_out`` flip-flop of one slice to the ``ring_in`` flip-flop of the next, and likewise for both clocks in shift. The Liberty models give the delays inside the slice.

Timing at the ports
-------------------

The budgets are external delays counted from the mean arrival of the clock at the slice's registers, which lies 1.85 ns after the ``core_clk`` pin at the slow corner and 0.82 ns at the fast corner, and 1.34 ns and 0.61 ns after the ``ring_clk`` pin (release 1.4.1, from the views' arrival tables). Release 1.4's layout had 1.94, 0.83, 1.37 and 0.60 ns, and that of releases 1.1 to 1.3.1 had 1.67, 0.74, 1.33 and 0.58 ns, so the chip's tree must be balanced against release 1.4.1's views. The Liberty models of ``make views`` give the same paths against the clock pin, which is what the chip's timing uses. Skew between the clock at the slice and at the hit receiver, the merger or the neighbouring slice is the chip's to absorb.

.. list-table::
   :header-rows: 1
   :widths: 28 14 58

   * - ports
     - modes
     - budget
   * - ``ev_*``
     - ``func``, ``ring``
     - input delay 3.0 ns of the 7.5 ns period
   * - ``rec_*``
     - ``func``, ``ring``
     - output delay 3.75 ns, load 20 fF
   * - ``ring_in``, ``ring_out``
     - ``ring``
     - input and output delay 45% of the 50 ns period (22.5 ns)
   * - every port
     - ``shift``
     - input and output delay 40% of the 40 ns period (16 ns)
   * - every input
     - all
     - driven by sg13g2_buf_4
   * - every output other than ``rec_*``
     - all
     - load 10 fF

The minimum external delay is 0 on every port. ``scan_en`` is timed only in shift, and ``test_mode`` is static.

Clocks and resets
-----------------

``core_clk`` (133 MHz, or 150 MHz in the faster grade) and ``ring_clk`` (20 MHz) are asynchronous, and ``ring_clk`` may be stopped in functional use. Both come from the chip's clock network as free-running clocks with a duty cycle near 50%. The slice builds its own trees behind each clock pin, and ``core_clk`` enters the four slices with the skew that the chip's tree gives, which the port budgets above leave to the chip. A core reset alone clears the event path, the record port and the status counters, and keeps the configuration and the SRAM contents, so processing resumes with the same setup. A record in progress is cut off without ``rec_end``, and events in flight send no record. A ring reset alone clears the ring window and its request and leaves the core running. Both together, as at power-on, also clear the configuration and set ``stop`` (interface document, section Resets). Both reset inputs assert asynchronously and are released through synchronizers inside the slice, so the chip needs no reset timing of its own beyond these rules:

- A reset release counts for a clock edge only if it reaches the pin at least 2.0 ns before that edge (interface document, section Resets). The first transfer after a reset is accepted at the second edge after the one that counts.
- A core reset clears ``rec_valid`` asynchronously within 7.5 ns of ``core_rst_n`` falling (4.4 ns at the slow corner and 1.8 ns at the fast corner in the layout of release 1.4.1). The other record lines change only at ``core_clk`` edges, so a beat that the merger takes with ``rec_valid`` high is always whole. Where the fall of ``rec_valid`` meets the merger's capture edge, the merger's flip-flop may go metastable, as for any reset asserted asynchronously into a domain that stays running.
- The core reset must be held for at least one ``core_clk`` period (interface document, section Resets). The ring refuses core commands with reply 0xA from at most four ``core_clk`` periods plus three ``ring_clk`` periods after ``core_rst_n`` falls or, when both resets are asserted together, after they end (eight ``core_clk`` plus six ``ring_clk`` periods when it still answers an earlier core reset) until at most ten ``ring_clk`` periods after the reset ends, or ten ``ring_clk`` periods plus eight ``core_clk`` periods with a ``core_clk`` period longer than the grades'. A command taken after ``core_rst_n`` falls and before the refusal starts ends as failed (state 4) without effect. The master sends a refused or failed command again.
- The ring resets of all four slices must be asserted together, and the master must send no frame while they are asserted, because a slice whose ring is reset in mid-frame passes the cut head of the frame to the slice above.
- A reset of one domain alone must not overlap the other reset, because any overlap of the two clears the configuration.
- ``scan_en`` and ``test_mode`` are held low in functional use.

Power-on
~~~~~~~~

1. Bring up the supplies, start both clocks and hold ``scan_en`` and ``test_mode`` low.
2. Assert ``core_rst_n`` and ``ring_rst_n`` together for at least one ``ring_clk`` period, then release them. ``stop`` is now set and every configuration register holds its reset value.
3. Through the ring, write ``THRESHOLD``, ``WINDOW``, ``SEED_ORDER`` and ``NETWORK``, the four weight SRAMs and words 0 to 48 of the bias SRAM. Follow each command with status frames until its state is done, and send a rejected or failed command again. Reading ``ID`` confirms the number of lanes.
4. Write ``CONTROL`` with ``stop`` clear. Events are accepted from the next start marker on.

A command with its status frame takes 120 ``ring_clk`` cycles (6 us), so the 1,079 commands of steps 3 and 4 take about 6.5 ms for one slice. The parameter SRAMs need no loading. After a core reset alone or a ring reset alone nothing has to be loaded again, because the configuration and the SRAM contents are kept.

Power
-----

The slice has one supply, VDD at 1.2 V, with VSS. Its supply pins are vertical TopMetal1 straps of 2.2 um, one VSS and one VDD strap 22.2 um apart in each set, a set every 200 um from x = 24.8 um (VSS) and 47.0 um (VDD), each running over the whole height of the core. One short pair over the gap between the parameter SRAMs (VDD at x = 868.0 um, VSS at 890.8 um) is part of the pins too, but it is fed from the rows below and needs no connection from above. The slice uses no TopMetal2, and the chip joins the pins from its own TopMetal2 grid, which must meet the following over the slice:

- horizontal straps, VDD and VSS alternating, each crossing every TopMetal1 pin of its net over the whole width of the slice;
- at most 200 um between straps of one net, and the first and last strap of each net at most 200 um from the slice's south and north edges;
- straps at least 4 um wide, so that each crossing holds two TopVia2 cuts on the 2.2 um pin;
- TopVia2 at every crossing of a strap with a pin of its net.

The slice's static drop is analysed with the sources at these crossings alone, with the sparsest grid allowed (VDD straps every 200 um from 200 um above the south edge, VSS from 100 um), on the sustained workload at the typical corner. The 3% drop of each rail is shared between the levels: the slice takes 1% (12 mV) from the crossings to its cells, and the chip has 2% (24 mV) from its supply down to the crossings, TopVia2 included. The grid inside the slice is sized for a bound of 200 mA, at which the busiest crossing carries 5.0 mA. On the filled layout of release 1.4.1 the vectorless bound is 175 mA at 133 MHz and 197 mA at 150 MHz at the typical corner, and at most 195 mA and 220 mA at the fast corner (``make current-bound``, run release-1.4.1). At 220 mA the busiest crossing carries 5.5 mA, within one TopVia2 cut, and the slice's drop stays within its share (specification, section Power), so the chip may plan its grid for 220 mA into each slice. The sign-off gives, on the sustained workload at the typical corner, for the layout without fill (release 1.2), with the decap cells and fill (releases 1.3 and 1.3.1, whose extraction passes over the fill; release 1.3.1 on the kit's Liberty) and for the new layouts of releases 1.4 and 1.4.1:

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - figure
     - 133 MHz
     - 150 MHz
   * - power, release 1.2, 1.3, 1.3.1, 1.4 and 1.4.1
     - 8.24, 8.30, 8.36, 8.12 and 8.15 mW
     - 9.22, 9.28, 9.35, 9.08 and 9.12 mW
   * - worst static drop, VDD, release 1.2, 1.3, 1.3.1, 1.4 and 1.4.1
     - 1.36 mV (0.11%), 2.16 mV (0.18%), 2.19 mV (0.18%), 2.86 mV (0.24%) and 1.69 mV (0.14%)
     - 1.53 mV (0.13%), 2.43 mV (0.20%), 2.46 mV (0.21%), 3.21 mV (0.27%) and 1.90 mV (0.16%)
   * - worst static drop, VSS, release 1.2, 1.3, 1.3.1, 1.4 and 1.4.1
     - 1.31 mV (0.11%), 1.58 mV (0.13%), 1.60 mV (0.13%), 1.25 mV (0.10%) and 1.21 mV (0.10%)
     - 1.47 mV (0.12%), 1.78 mV (0.15%), 1.80 mV (0.15%), 1.41 mV (0.12%) and 1.36 mV (0.11%)

The drop of releases 1.3 and 1.3.1 is higher than release 1.2's for the same power: the decap cells' supply pins make the sign-off's solver model the rails more finely, and with the decap cells swapped back to filler cells it gives release 1.2's 1.36 mV at 133 MHz (run record release-1.3, section Power and drop). Release 1.4's VDD drop is worst at a leaf buffer of its clock tree (``clkbuf_leaf_19_core_clk``), and release 1.4.1's at a repair buffer at the east edge (``load_slew32390``); neither move was analysed. All lie within the slice's 1%. The fill adds about 2.5% to the workload's power (``make current-bound``), and the drop in proportion.

Release 1.0's layout drew 8.62 mW at 133 MHz, with 0.15% on VDD and 0.10% on VSS (run fixed-outline).

Metal fill and density
----------------------

The slice is delivered filled on every layer that it owns: Activ and GatPoly, Metal1 to Metal5 and TopMetal1 (specification, section Metal fill). The metal fill is in the final DEF and the GDS (datatype 22 of each layer), and the Activ comes from decap cells in place of most filler cells. The slice uses no TopMetal2, and its density there is 0%, so the chip must fill TopMetal2 over the slice to the kit's rules, together with its own straps there (section Power), which must keep 3.0 um from its TopMetal2 fill (TM2Fil.c). The chip's own fill must not enter the slice's outline on any layer from Activ to TopMetal1. The abstract obstructs Metal1 to TopMetal1 over the whole outline, apart from the pins, for that reason. The slice keeps its fill 0.5 um inside the outline on Metal1 to Metal5 and 3.2 um on TopMetal1, and 2.0 um from each signal pin on Metal1 to Metal5.

The kit's density deck (``make density``, run release-1.4.1) gives on the slice's GDS alone:

.. list-table::
   :header-rows: 1
   :widths: 25 25 50

   * - layer
     - density
     - kit's limits
   * - Activ
     - 38.8%
     - 35 to 55%, 25 to 65% in each 800 um window
   * - GatPoly
     - 24.7%
     - at least 15%
   * - Metal1
     - 40.6%
     - 35 to 60%, 25 to 75% in each 800 um window
   * - Metal2
     - 36.4%
     - 35 to 60%, 25 to 75% in each 800 um window
   * - Metal3
     - 36.5%
     - 35 to 60%, 25 to 75% in each 800 um window
   * - Metal4
     - 43.6%
     - 35 to 60%, 25 to 75% in each 800 um window
   * - Metal5
     - 46.0%
     - 35 to 60%, 25 to 75% in each 800 um window
   * - TopMetal1
     - 41.6%
     - 25 to 70%
   * - TopMetal2
     - 0%
     - 25 to 70%, the chip's layer

Every rule of the slice's layers passes, global and in windows. TopMetal2's minimum (TM2.c) fails on the slice alone and is the chip's to meet. The sign-off's extraction passes over fill, so its timing and power are those of the layout without fill. The project's own extraction with each fill shape counted as grounded metal, in every mode and at both corners of both grades, is given in section Speed grades.

Latency and event spacing
-------------------------

The upstream accept logic schedules by the fixed latency D and the two spacing rules P and G of the interface document (sections Latency and Sender's obligations). With N = 4, the record's first beat is on ``rec_data`` 1,160 ``core_clk`` cycles after the cycle in which the event's last beat was on ``ev_data``, end markers are at least 1,088 cycles apart and a start marker comes at least 128 cycles after the previous end marker. In time this is 8.70 us of latency and 8.16 us between end markers at 133 MHz, and 7.73 us and 7.25 us at 150 MHz. These figures follow N, which the ``ID`` register gives. An event that breaks a rule is dropped without a record and counted in ``DROP_COUNT``, and no record ever leaves at another latency.
