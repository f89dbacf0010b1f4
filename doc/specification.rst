l2t_slice specification
=======================

The slice receives every level-1 accepted event on a 64-bit stream from the west, finds clusters in the EM and hadronic calorimeter layers and in the chamber layer, matches them into objects, keeps the eight leading objects in a configured order, runs a 64-64-1 perceptron on them and sends a 9-beat trigger record to the east. It is one flat IHP SG13G2 macro clocked at 133 MHz or, in the faster grade, 150 MHz, with seven SRAMs. Four slices are stacked north to south on the chip, each trained for one physics channel and fed the same stream. Ports, layouts, registers and the ring are in the interface document. Clustering, matching and ordering follow the level-2 preprocessing of the paper "H1 Level 2 DDB2 intelligent preprocessing" (section III, Preprocessing algorithms for DDB2, parts A to C), and the network follows the H1 neural network trigger.

N is the number of MAC lanes, fixed at 4 by the first synthesis (parameter ``MAC_LANES``; 4, 8 and 16 are supported).

Function
--------

Layers and grid
~~~~~~~~~~~~~~~

Layer 0 is EM, layer 1 hadronic and layer 2 the chamber. Each layer is a grid of 32 phi rows (p = 0 to 31, wrapping) by 16 theta columns (t = 0 to 15, not wrapping). Two positions are neighbours when their phi distance (the shorter way round) and their theta distance are both at most 1. A position outside the theta range has the value 0.

The value of a calorimeter position is its tower energy. The value of a chamber position is its pseudo-energy: 0 where the hit bit is 0, and otherwise the number of hit bits among the position and its eight neighbours (1 to 9). This is the presum of the reference.

Local maxima
~~~~~~~~~~~~

Positions are ordered by the index 16p + t. Position A beats position B when A's value is greater, or when the values are equal and A has the lower index. A position is a local maximum when its value is not 0, is at least the seed threshold of its layer, and beats all eight neighbours. Two neighbours can never both be local maxima.

Merge
~~~~~

A local maximum is kept as a cluster centre unless another local maximum of the same layer beats it and lies within two positions of it (phi distance and theta distance both at most 2). A suppressed maximum is merged into the one that beats it and adds nothing to it. Kept centres are therefore at least three positions apart, and the 3 x 3 squares of two clusters never overlap, so no tower counts in two clusters.

Cluster parameters
~~~~~~~~~~~~~~~~~~

For each cluster, over the 3 x 3 square round its centre:

.. list-table::
   :header-rows: 1
   :widths: 20 15 65

   * - parameter
     - width
     - definition
   * - total
     - 12
     - sum of the nine values
   * - centre
     - 8
     - value of the centre
   * - ring
     - 12
     - total minus centre
   * - hits
     - 4
     - number of the nine values that are not 0

Ranks
~~~~~

Clusters are ranked in the order in which the two search pipes find them. The calorimeter pipe finds the clusters of EM half row (p, h) in step s = 2p' + h + 8 and those of hadronic half row (p, h) in step s = 2p' + h + 76, where h = t div 8 is the theta half and p' is p + 32 for rows 0, 1 and 2 and p otherwise. Rows 0 to 2 wait for the end of their layer because the merge of row 2 depends on the local maxima of row 0, which depend on row 31. The chamber pipe finds the clusters of half row (p, h) in step s = 2p + h. Clusters are ranked by step; within a step the calorimeter pipe's come first, then the chamber pipe's, each in increasing theta. Ranks start at 0.

The clusters of rank 0 to 31 are kept in the register file; each one of rank 32 or more adds one to the event's overflow count, which saturates at 255.

Matching
~~~~~~~~

Matching builds at most 32 objects from the kept clusters. A cluster is unused until it is claimed. For each seed layer L in ``SEED_ORDER``, up to the first code 3:

1. The seed is the unused cluster of layer L with the highest total, the lower rank on a tie. If there is none, matching goes on with the next seed layer.
2. The seed is claimed.
3. For each other layer M, the candidates are the clusters of layer M whose theta distance to the seed is at most the theta window of M and whose phi distance (the shorter way round) is at most the phi window of M (``WINDOW``). Calorimeter candidates must be unused; chamber candidates may be used or not. The winner of layer M is the candidate with the highest total, the lower rank on a tie. A calorimeter winner is claimed; a chamber winner is not.
4. The seed and its winners form one object, and step 1 follows.

Objects are numbered in the order in which they are formed. A chamber seed is claimed like any other seed, so a chamber cluster seeds at most once, although it may be the winner of several objects. A chamber winner stays unused, so it seeds an object of its own when its layer's turn comes, whatever other clusters the event holds.

Object components
~~~~~~~~~~~~~~~~~

The EM, hadronic and chamber cluster of an object are the seed in its own layer and the winners in the others; a layer without a winner has no cluster and contributes zeros. Each object has eight 8-bit components:

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - j
     - component
   * - 0
     - theta of the seed
   * - 1
     - phi of the seed
   * - 2
     - EM total shifted right by 2, saturated at 255
   * - 3
     - hadronic total shifted right by 2, saturated at 255
   * - 4
     - chamber total
   * - 5
     - EM centre
   * - 6
     - hadronic ring shifted right by 2, saturated at 255
   * - 7
     - EM hits plus hadronic hits

Ordering
~~~~~~~~

Objects are inserted one at a time, in the order in which they are formed, into a list ordered by component k (``NETWORK`` bits 6:4) in decreasing order, with theta and phi absolute. An object goes behind every object already in the list with an equal key. The list keeps its first eight objects.

Object 0 of the list is the leading object. Components 0 and 1 of the other objects in the list are then replaced by theta and phi relative to it: theta minus the leading theta (-15 to 15), and phi minus the leading phi taken the shorter way round (-16 to 15; a difference of exactly 16 gives -16). Both are 8-bit two's complement. The leading object keeps its absolute theta and phi. Every component of a place beyond the number of objects is 0, angles included, wherever the leading object lies.

Network
~~~~~~~

The 64 inputs are x[8k + j] = component j of object k. Angle components (j = 0 and 1) are sign-extended from 8 to 9 bits and the others zero-extended, so every input is a 9-bit signed value.

Each hidden node h = 0 to 63 computes

    acc[h] = bias[h] + sum over i of x[i] * W[h][i]

with 16-bit signed biases and 8-bit signed weights, exactly, in 24 bits (the largest magnitude is 64 x 255 x 128 + 32768, which fits). Its activation is acc[h] shifted right arithmetically by the activation shift (``NETWORK`` bits 3:0), clipped to 0 to 255.

The output node computes

    out = out_bias + sum over h of a[h] * V[h]

with a 16-bit signed output bias and 8-bit signed output weights, exactly, and saturates it to 16-bit signed. That is the score. The decision is 1 when the score is greater than or equal to the 16-bit signed threshold.

SRAM contents
~~~~~~~~~~~~~

Weight W[h][i] is in weight SRAM s at word a, byte b (bits 8b + 7 to 8b), with g = h div N, j = h mod N, c = 64g + i:

    s = (c div 256) * (N / 4) + j div 4,   a = c mod 256,   b = j mod 4

so that in each cycle c of the hidden layer the N weights of the lanes come from N/4 SRAMs at one address.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - bias SRAM word
     - content
   * - w = 0 to 31
     - bits 15:0 bias[2w], bits 31:16 bias[2w + 1]
   * - 32 + w, w = 0 to 15
     - byte b is V[4w + b]
   * - 48
     - bits 15:0 output bias, bits 31:16 threshold
   * - 49 to 255
     - not read

The parameter SRAM of an event is the one selected by bit 0 of its header. Each kept cluster's parameters take one 32-bit half of one word: bits 7:0 centre, bits 19:8 ring, bits 23:20 hits, bits 31:24 zero. Word n holds the clusters of the event's n-th register-file write cycle, counted from 0, the calorimeter pipe's in bits 31:0 and the chamber pipe's in bits 63:32. A half without a cluster in that cycle is not written. The word and half are held in the cluster's register-file entry.

Schedule
--------

The timeline is counted in ``core_clk`` cycles from cycle 0, in which the event's last beat is on the port. The event timer starts from the receiver's accepted end marker and issues every later step at a fixed cycle, so the record latency is the same for every event.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - cycle
     - step
   * - 0
     - beat 136 on ``ev_*``
   * - 1
     - beat 136 in the west input registers
   * - 2
     - receiver passes beat 136 (search step 127) and, if the event is accepted, pulses the end to the event timer
   * - 3 to 20
     - tail steps 128 to 145 of the calorimeter pipe, one per cycle
   * - by 39
     - every kept cluster is in the register file and the parameter SRAM (``T_MATCH`` - 1)
   * - 40
     - matching starts (``T_MATCH``): 32 step slots of two cycles
   * - by 119
     - objects sorted and held (``T_LOAD`` - 1)
   * - 120
     - network input buffer loaded (``T_LOAD``); header and overflow count copied to the record side
   * - 121 to 4096/N + N + 131
     - hidden layer, 4096/N cycles, then the last output multiply-accumulate over N cycles
   * - D = 4096/N + N + 132
     - record beat 0 on ``rec_*``

The next event's start marker cannot come before cycle G = 128, and its end marker not before cycle P = 4096/N + 64. The network phase, from the load at cycle 120 to the record's last beat at cycle D + 8, takes 4096/N + N + 20 cycles, within P.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - unit
     - function
   * - ``ev_receiver``
     - west input registers, beat count, framing and spacing rules, header register, steering of beats to the search pipes
   * - ``cluster_engine``
     - calorimeter pipe, chamber pipe with presum, merge rule, collector with one six-entry queue for each pipe
   * - ``cluster_regfile``
     - 32 entries of 32 bits in flip-flops, write ports 0 and 1, read ports 0 to 3, used and valid flags, 32 window comparators
   * - ``match_unit``
     - seed selection ahead of the loop, the two-cycle candidate loop, per-layer winner selection, used-flag marking
   * - ``object_builder``
     - eight components per object from the register file and the parameter SRAM
   * - ``object_sorter``
     - insertion sort on the configured key, eight places
   * - ``network``
     - input buffer with relative angles, weight fetch, N ``mac_lane`` instances, activation, output node, threshold
   * - ``record_tx``
     - 9-beat record at the east edge
   * - ``ring_node``
     - ring clock domain: frame window, hop count, command and read-back registers
   * - ``ring_bridge``
     - request and acknowledge crossing into the core domain, execution of ring commands, the core reset notice to the ring
   * - ``config_regs``
     - control, configuration and status registers
   * - ``event_timer``
     - fixed offsets from each accepted end marker
   * - wrappers
     - ``sram_64x64``, ``sram_256x32``, ``clock_gate`` (sg13g2_slgcp_1), ``sync_2ff``, ``reset_sync``

Register-file entry
~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - bits
     - field
   * - 3:0
     - theta of the centre
   * - 8:4
     - phi of the centre
   * - 20:9
     - total
   * - 22:21
     - layer
   * - 29:23
     - parameter address: bit 29 bank, bits 28:24 word, bit 23 half
   * - 30
     - used
   * - 31
     - valid

Clocking
--------

The slice has two clock domains. ``core_clk`` clocks the event path, the SRAMs, ``config_regs`` and the core side of ``ring_bridge``. ``ring_clk`` clocks ``ring_node`` and is asynchronous to ``core_clk``. Both clocks enter on the north edge.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 56

   * - clock
     - period
     - frequency
     - domain
   * - ``core_clk``
     - 7.5 ns, or 6.666 ns
     - 133 MHz, or 150 MHz
     - receiver, search pipes, register file, matching, sorting, network, record, SRAMs, configuration and status registers, core side of the bridge
   * - ``ring_clk``
     - 50 ns
     - 20 MHz
     - frame window, hop count, command and read-back registers, ring side of the bridge

The slice comes in two speed grades, 133 MHz and 150 MHz, which are one layout. The layout is closed at 6.666 ns, and a sign-off configuration of each grade judges it at its own period (``signoff/l2t_slice.toml`` and ``signoff/l2t_slice_150.toml``). Everything but the period of ``core_clk`` is the same in both grades: the latency and the event interval in cycles, the port budgets in ns, the ring at 50 ns and scan shift at 40 ns.

Setup is checked at the slow corner (1.08 V, 125 C) and hold at the slow and the fast corner (1.32 V, -40 C), with 5% on-chip variation and extracted parasitics. Every clock has a setup uncertainty of 225 ps and a hold uncertainty of 50 ps in every mode. The budgets at the ports are given in the integration document (section Timing at the ports).

Crossings
~~~~~~~~~

A command taken by the ring crosses into the core by a four-phase request and acknowledge handshake. ``ring_node`` loads the command, address and write data into its command register at least one ``ring_clk`` edge before it raises the request, and holds them until the request falls. The request passes a ``sync_2ff`` on ``core_clk``. The core executes the command once on the rising edge of the synchronized request, loads the read data and the outcome into its reply register, and then raises the acknowledge. The acknowledge passes a ``sync_2ff`` on ``ring_clk``. The ring records the outcome, samples the reply register and lowers the request, and the core lowers the acknowledge when it sees the request low. The ring raises no new request until it sees the acknowledge low.

The command and reply registers are data qualified by the handshake. They are loaded only while their own handshake line is low, hold while it is high, and have no reset. A reset of one side therefore never changes data that the other side is about to sample. The core never executes a half-written command, and a read that the ring records as done carries the data that was read.

The core's reset state is the third crossing. The output of the core reset synchronizer passes a ``sync_2ff`` on ``ring_clk``, and while it is asserted the ring refuses commands for the core, ends a pending command as failed and lowers its request.

In ring mode every path between the two domains is bounded with ``set_max_delay -ignore_clock_latency`` to one ``core_clk`` period (7.5 or 6.666 ns), and its hold check is removed with ``set_false_path -hold``. The bound is safe because qualified data is stable at least one ``ring_clk`` period before the request rises and at least one ``core_clk`` period before the acknowledge rises, and each handshake line takes two edges of the receiving clock to cross. It also keeps the crossing wires short, so that the register placement cannot spread them over the core.

Reset synchronizers
~~~~~~~~~~~~~~~~~~~

Four ``reset_sync`` instances assert asynchronously and release after two edges of their clock, and a fifth is synchronous on both edges:

.. list-table::
   :header-rows: 1
   :widths: 24 26 14 36

   * - instance
     - input
     - clock
     - resets
   * - ``u_core_reset_sync``
     - ``core_rst_n``
     - ``core_clk``
     - all event state and the status counters, the core side of the bridge
   * - ``u_valid_reset_sync``
     - ``core_rst_n``
     - ``core_clk``
     - ``rec_valid`` alone, so that a core reset clears it within 7.5 ns
   * - ``u_config_reset_sync``
     - ``core_rst_n`` or ``ring_rst_n`` (low only while both are low)
     - ``core_clk``
     - ``CONTROL`` and the config registers
   * - ``u_ring_reset_sync``
     - ``ring_rst_n``
     - ``ring_clk``
     - frame window, request, command state
   * - ``u_memory_reset_sync``
     - output of ``u_core_reset_sync``
     - ``core_clk``
     - as a synchronous reset: the flip-flops that drive SRAM inputs or configuration writes, the record lines other than ``rec_valid``, and the sequence of the bridge

The configuration reset is therefore asserted only when both resets are asserted together, as at power-on. Recovery and removal are timed in each domain from the synchronizer output. ``test_mode`` bypasses all five synchronizers, so the reset ports drive the flip-flop resets directly during test.

The reset ports have no input budget, since the chip releases them asynchronously. In the functional and ring modes each is bounded instead with ``set_max_delay`` of one ``core_clk`` period to the clocked checks that it reaches, counted from the clock edge at the slice's clock pin and so including the latency of the tree at the synchronizers. The Liberty models give their recovery arcs against the clock pin with that latency already taken off, so the bound reads the same on the models as on the routed netlist, which it would not with ``-ignore_clock_latency``. The bound ends at the clocked checks alone, because the bypass muxes that ``test_mode`` blocks would otherwise become endpoints that the models do not have.

SRAM inputs and configuration writes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A flip-flop with an asynchronous reset changes its output when the core reset asserts, at any point of the clock cycle. If it drove an SRAM input, the input could change inside the macro's setup or hold window while the macro is enabled, which can open a wrong word line, disturb stored words or write a wrong address. The same holds for the enable of the configuration clock gate. No flip-flop with an asynchronous reset may therefore lie in the combinational fan-in of an SRAM input (other than its clock) or of the configuration registers' clock gate and data inputs. These flip-flops reset synchronously on ``u_memory_reset_sync``, which sees every core reset, because the output of ``u_core_reset_sync`` stays low for at least two edges. The address and data registers of the collector's parameter writes have no reset, since ``par_we`` qualifies them. ``make check-reset-paths`` checks the rule on the synthesized netlist.

When the core reset asserts, these flip-flops therefore change only just after a ``core_clk`` edge. At the first edge after the reset asserts, each may take a value computed from the event state before or after its asynchronous clear, and it settles within the cycle, so every SRAM access in the following cycle is complete and stable. A read of any address is harmless. A ring write takes its address and data from the command register, which has no reset, so it is either executed as commanded or not at all, and the acknowledge tells the ring which (section Core reset alone). Whether it is executed depends on ``busy_all``, which the core reset clears between edges. The bridge therefore samples ``busy_all`` in one flip-flop without reset (``busy_held``) at every edge, and the write enables, the sequence, ``result_rejected`` and ``STATUS`` all follow that one sample, so that the reply always matches what was done. ``make check-reset-samples`` checks on the synthesized netlist that every flip-flop that a core reset alone clears reaches at most one sampling element of the bridge and the configuration registers. A parameter-SRAM write of the event in flight either completes or repeats the previous write, and the parameter SRAMs hold only event data. Two edges later the memory reset holds every SRAM enable and write low.

Scan and modes
~~~~~~~~~~~~~~

Every flip-flop is a scan flip-flop. The flow stitches nine chains, chains 0 to 7 on ``core_clk`` and chain 8 on ``ring_clk``, so no chain crosses a domain. Shift runs at 25 MHz (40 ns) on both clock ports. While ``test_mode`` is high the SRAM wrappers hold ``A_MEN`` low, so shift and capture leave the SRAM contents unchanged.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - mode
     - clocks
     - held constant
     - checked
   * - ``func``
     - ``core_clk`` at the grade's period, ``ring_clk`` stopped and not defined
     - ``test_mode``, ``scan_en``, ``scan_in`` and ``ring_clk`` at 0
     - core paths and the event and record ports
   * - ``ring``
     - ``core_clk`` at the grade's period, ``ring_clk`` at 50 ns, asynchronous
     - ``test_mode``, ``scan_en`` and ``scan_in`` at 0
     - as ``func``, plus the ring domain, the ring ports and the bounded crossings
   * - ``shift``
     - ``core_clk`` and ``ring_clk`` at 40 ns under their own names
     - ``test_mode`` at 1
     - every port and every scan and capture path, ``scan_en`` free

In shift mode the two clocks stay asynchronous to each other, because the tester gives their edges no fixed phase, and the paths between them are bounded to one shift period (40 ns).

Clock gating
~~~~~~~~~~~~

Clock gates are the ``clock_gate`` wrapper (sg13g2_slgcp_1) and nothing else. Each register-file entry, the line buffers of the search pipes, the sorter, the network input buffer, the accumulators and the ring window have their own gate, enabled by the group's load condition. The test enable of every gate is ``scan_en``, so every gated flip-flop shifts while ``scan_en`` is high, and capture follows the functional enables.

Resets, stop and errors
-----------------------

The reset ports, their synchronizers and the edge at which each port accepts its first transfer are defined in the interface document (section Resets). This section follows each case through the design.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset clears the event path at once, in whatever state it is. An event in reception is forgotten, and events in matching or in the network lose their records. A record in progress is cut off as ``rec_valid`` falls, and the merger discards the partial record because it has no ``rec_end``. ``rec_valid`` has a reset synchronizer of its own (``u_valid_reset_sync``), which drives nothing else, so that it falls within 7.5 ns of ``core_rst_n``. The other record lines reset synchronously from ``u_memory_reset_sync`` and change only at clock edges, so every beat that the merger takes with ``rec_valid`` high is whole. The status counters clear. ``CONTROL``, the config registers and the SRAM contents are kept, because the configuration reset is not asserted.

If the reset arrives in mid-event, the sender may go on with the remaining beats of that event. They arrive without a start marker and are ignored, and they set ``ERROR_FLAGS.framing`` in the freshly cleared status. A sender that resets the slice with the stream should expect this flag.

Every core reset, however short, leaves a pending mark in the bridge, which raises ``reset_notice`` to the ring. The bridge takes no new request while the mark or the notice stands. The mark is set once the memory reset is asserted, two ``core_clk`` edges after its synchronizer first samples the reset, and the notice one edge later. The ring sees the notice through its synchronizer, so it refuses core commands with reply 0xA from at most four ``core_clk`` periods plus three ``ring_clk`` periods after ``core_rst_n`` falls. A notice is raised only once ``reset_seen`` of the previous one has been seen low, so a core reset that comes while the ring still answers an earlier one is refused from at most eight ``core_clk`` periods plus six ``ring_clk`` periods. A command that the ring takes between the fall of ``core_rst_n`` and the refusal never starts in the bridge, because the memory reset and then the mark hold the sequence in IDLE, and it ends as failed. The ring judges a pending command one ``ring_clk`` cycle after it sees the notice, when an acknowledge raised before the notice has also arrived. The bridge keeps its acknowledge through the core reset, and raises it in the very cycle in which a write takes effect. A pending command with its acknowledge up is therefore recorded as done (or rejected), and one without it ends as failed (state 4) and had no effect. The ring then lowers its request and raises ``reset_seen``. Once the core reset has ended and the request is low, the bridge clears the notice, and the ring lowers ``reset_seen`` and takes commands again. That is at most ten ``ring_clk`` periods after the reset ends at the grades' ``core_clk`` periods. The notice clears on ``core_clk`` edges, so at a longer ``core_clk`` period the bound is ten ``ring_clk`` periods plus eight ``core_clk`` periods. Because a new notice waits for ``reset_seen`` to be seen low, a high ``reset_seen`` always answers the notice that is up. The core reset must be asserted for at least one ``core_clk`` period, and the ring clock need not run during it. Event processing does not wait for the ring.

The first beat accepted after the reset is the one sampled at edge 2. If it carries a start marker and ``stop`` is clear, the event is accepted, and no spacing rule applies to it because no end marker has been accepted since the reset.

Ring reset alone
~~~~~~~~~~~~~~~~

A ring reset clears the frame window, the request and the command state, and ``ring_out`` is driven low while it lasts. The core keeps processing events and sending records. A command that the core has already seen completes there, and its outcome is not reported. A command whose request falls before the core sees it is not executed.

A ring reset in mid-frame loses the frame in the window. The part of it already shifted out on ``ring_out`` reaches the next slice as the head of a frame whose remaining bits are 0. Such a head can hold a complete hop and command field with address 0 and data 0, which the next slice would execute as a write of ``CONTROL`` that clears ``stop``. The ring resets of all slices of a chain must therefore be asserted together, and the master must send no frame while they are asserted (integration document, section Clocks and resets).

The first frame bit accepted after the reset is the one sampled at edge 2. A command taken then raises its request only after the acknowledge of any earlier command has fallen.

Both resets together
~~~~~~~~~~~~~~~~~~~~

When both resets are asserted together the configuration reset is asserted as well, and ``CONTROL`` and the config registers take their reset values. The bridge's acknowledge and reset notice start over. The ring refuses core commands with reply 0xA from at most four ``core_clk`` periods plus three ``ring_clk`` periods after the resets end until it has answered the notice of this reset. A command that it takes before the refusal starts ends as failed (state 4) without effect. ``stop`` is then set, so every start marker after the reset is refused until the master clears it. The SRAM contents are not cleared, and after power-up they hold no valid data. The configuration reset starts at any overlap of the two resets, however short, so a reset of one domain alone must not overlap the other at all. An overlap shorter than a ``core_clk`` period may clear the config registers only in part.

Stop
~~~~

``stop`` is sampled by the receiver in the cycle in which it passes a start beat. An event whose start beat was passed with ``stop`` clear completes and gets its record, and so do the events already in matching or in the network. A start marker passed with ``stop`` set drops its event, which is ignored up to and including its end marker even if ``stop`` is cleared meanwhile. ``STATUS.halted`` rises when the last record's last beat has left. Config and SRAM accesses are executed only from then on, so the master reads ``STATUS`` until ``halted`` is set before it loads anything.

Clearing ``stop`` lets the next start marker in. The spacing rules still count from the last accepted end marker, so a long stop never makes an early event legal.

Malformed events
~~~~~~~~~~~~~~~~

The receiver drops every event that breaks a framing or spacing rule (interface document, section Framing and dropped events). The event timer is started only by an accepted end marker, so a dropped event is never matched, reaches no network and sends no record, and the latency of every other record is unchanged.

A start marker refused for ``stop`` or for the gap rule never reaches the search pipes. An event dropped later, at its end marker or at a framing fault, has already passed beats into the pipes. The receiver then flushes the cluster engine. The pipes, the queues and the collector return to idle in the cycle after the drop, and nothing more of the event is written to the register file or the parameter SRAM. Entries that it has written stay until the next accepted start marker clears the valid bits, and nothing reads them meanwhile. Such an event started at least G cycles after the last accepted end marker, so its own clear came after the previous event's last read (section Start spacing). A start marker on the port in the cycle after a dropped event's last beat is handled as usual.

Clusters beyond the first 32 are not an error. They are counted in the overflow count, and the event is processed and timed like any other.

Sizes and margins
-----------------

The sizes below follow from the function and the schedule. Where a figure depends on the number of lanes it is given for N = 4, 8 and 16.

Candidate queues
~~~~~~~~~~~~~~~~

Each search pipe has a queue of six entries, written into the register file at one entry a cycle. The depth follows from the density of kept centres. Two kept centres of a layer are at least three positions apart in phi or in theta (section Merge). A half row of eight theta positions therefore holds at most three centres. In any three consecutive phi rows of one layer, two centres are at most two rows apart in phi, so they must be three apart in theta, and the 16 columns hold at most six (theta 0, 3, 6, 9, 12 and 15).

The pipes evaluate their rows in order of phi with the wrap, one half row a step. The chamber pipe takes rows 0 to 31. The calorimeter pipe takes EM rows 3 to 31, 0, 1 and 2 in steps 14 to 77 and hadronic rows 3 to 31, 0, 1 and 2 in steps 82 to 145 (section Ranks). Steps 78 to 81 find nothing, so the two layers are separated by two empty rows. Any three consecutive rows of a pipe's sequence, the empty ones included, then hold at most six clusters, and no window of three rows holds rows of both layers.

The worst backlog comes from a row of six clusters, since the next two rows must then be empty. The table assumes that a cluster is written no earlier than the cycle after the step that found it, which is the case for a registered queue.

.. list-table::
   :header-rows: 1
   :widths: 16 24 20 20 20

   * - step
     - half row
     - clusters found
     - entries written
     - queued after the step
   * - k
     - (r, 0)
     - 3
     - 0
     - 3
   * - k + 1
     - (r, 1)
     - 3
     - 1
     - 5
   * - k + 2
     - (r + 1, 0)
     - 0
     - 1
     - 4
   * - k + 3
     - (r + 1, 1)
     - 0
     - 1
     - 3
   * - k + 4
     - (r + 2, 0)
     - 0
     - 1
     - 2
   * - k + 5
     - (r + 2, 1)
     - 0
     - 1
     - 1
   * - k + 6
     - (r + 3, 0)
     - 3
     - 1
     - 3
   * - k + 7
     - (r + 3, 1)
     - 3
     - 1
     - 5

The pattern repeats every three rows and peaks at five. A search over every sequence allowed by the two bounds (at most three a step, at most six in three consecutive rows) gives the same peak of five, so a queue of six never overflows and keeps one entry spare. Idle cycles between beats only help, because the queue writes in every cycle while the pipes advance only on beats. After the last calorimeter step at cycle 20 at most five entries remain, and they are written by cycle 25, fourteen cycles before ``T_MATCH`` - 1. The testbench must drive this pattern (a tower of 40 at theta 0, 3, 6, 9, 12 and 15 in every third row) in both pipes at once, and full rows on both sides of the change from the EM to the hadronic layer.

Start spacing
~~~~~~~~~~~~~

The register file and the header register hold an event until its network input buffer is loaded at cycle 120 (``T_LOAD``). The next event's start marker clears the valid bits and loads the header register. A start beat on the port in cycle S is in the input registers in cycle S + 1 and is passed by the receiver in cycle S + 2, at whose end the clear and the load take effect. The reads at cycle 120 are therefore safe when S + 2 is at least 120, that is for S of 118 or more. G = 128 leaves ten cycles in hand. The next event's first register-file write comes later still, because its first cluster needs beat 9.

At the full rate, with each end marker P cycles after the previous one, an event can span at most P - G cycles from its start marker to its end marker, which is 960 cycles at N = 4 against the 136 cycles of an event without idle cycles. A longer span is legal whenever both spacing rules hold.

Interval and latency
~~~~~~~~~~~~~~~~~~~~

The hidden layer is 64 x 64 = 4096 multiply-accumulates on N lanes, so it takes 4096/N cycles. The schedule adds the load at cycle 120, the last output multiply-accumulate over N cycles and twelve cycles of pipeline and record registers:

    D = 120 + 4096/N + N + 12 = 4096/N + N + 132

The network phase runs from the load at cycle 120 to the record's last beat at cycle D + 8 = 4096/N + N + 140, which is 4096/N + N + 20 cycles. The next event is loaded at cycle P + 120 at the earliest, so the phase must fit within P = 4096/N + 64. It does for N below 44, with 44 - N cycles to spare, and the input buffer and the copied header are free again before the next load. The front end is not the limit, because the pipes and queues are done by cycle 25 and matching by cycle 119, before the next event can start at cycle G.

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14

   * - figure (cycles)
     - N = 4
     - N = 8
     - N = 16
   * - interval P = 4096/N + 64
     - 1088
     - 576
     - 320
   * - network phase 4096/N + N + 20
     - 1048
     - 540
     - 292
   * - spare in P, 44 - N
     - 40
     - 36
     - 28
   * - latency D = 4096/N + N + 132
     - 1160
     - 652
     - 404
   * - limit 4096/N + 160
     - 1184
     - 672
     - 416
   * - spare in the limit, 28 - N
     - 24
     - 20
     - 12
   * - longest event span at the full rate, P - G
     - 960
     - 448
     - 192

Accumulator width
~~~~~~~~~~~~~~~~~

Every input lies in -16 to 255 and every weight in -128 to 127, so a product is at most 255 x 128 = 32,640 in magnitude. With 64 products and a 16-bit bias the sum is at most 64 x 255 x 128 + 32,768 = 2,121,728 in magnitude, which is below 2^23 = 8,388,608 and fits a 24-bit signed accumulator with a factor of four to spare. The output node has the same bound, since its activations are at most 255 and its weights and bias have the same widths, and it uses the same 24 bits before saturating to 16.

Number of lanes
~~~~~~~~~~~~~~~

The lanes read their weights from N/4 SRAMs in each cycle, and the 64 hidden nodes are split into groups of N, so N is a multiple of 4 that divides 64 and is at most 16, that is 4, 8 or 16. Each lane is about 550 cells, and the estimate by unit is about 37,000 cells at N = 8, above the expected 32,000. N = 8 was the planned value. The first synthesis at full size counts the cells by unit and decides between 4, 8 and 16, whichever brings the slice nearest 32,000 cells. It gave 55,785 cells at N = 8 and 53,227 at N = 4, both far above the estimate because the cluster engine came out at 2.2 times its planned size, so N is 4 (run record synthesis-lanes). The event interval is then 1,088 cycles, within the acceptable range of the requirements. Every figure in this document is given as a function of N so that the choice changes no rule.

Core size
~~~~~~~~~

The plan estimated 0.84 mm2 of standard cells after the clock tree and repair (5,900 scan flip-flops at 63.5 um2 and 31,100 other cells at about 11 um2, plus 0.12 mm2 for the tree and repair), which gave a core of about 2180 x 1090 um. The outline was then fixed at RTL freeze from the frozen design's first routed layout (run record signoff-frozen), and the flow takes it as numbers from its settings. It no longer follows the netlist.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - item
     - size
     - area (um2)
   * - standard cells of the frozen design, routed, without fill
     - 65,195 cells
     - 1,071,937
   * - two 64 x 64 SRAMs
     - 2 x 784.48 x 64.36 um
     - 100,978
   * - five 256 x 32 SRAMs
     - 5 x 416.64 x 118.78 um
     - 247,442
   * - cells and SRAMs
     -
     - 1,420,358
   * - core at 50% utilization
     -
     - 2,840,716
   * - core on the site and row grid
     - 2383.68 x 1190.70 um
     - 2,838,248
   * - die, with 4.80 um west and east and one row north and south
     - 2393.28 x 1198.26 um
     - 2,867,772
   * - register file and comparators, at most 25% of the core
     -
     - 709,562

Utilization counts standard cells and macros over the core area, without fill. A 2:1 core of 2,840,716 um2 is 2383.6 um wide and 1191.8 um high. The width is rounded to 4,966 sites of 0.48 um and the height to 315 rows of 3.78 um, so the frozen design fills 50.04% of the core. The die is within the specification's bound of 2,870,000 um2.

The floorplan check holds a final layout to 48% to 52%. Two points of utilization are 56,765 um2, about 5% of the routed cell area. The routed cell area of the three layouts on record varies by 0.8% (1,063,721 to 1,071,937 um2), so a layout of the frozen RTL lands well inside the window. The frozen design fills 50.04%, so a netlist whose routed cells have grown by more than 5.2% falls outside it and needs a new outline. The placed layout has no clock tree, hold buffers or antenna diodes yet, which added 1.7 points in run fixed-outline (1,016,454 to 1,063,721 um2 of cells), so the check holds a placed layout to 46.3% to 50.3%.

The north strip holds 2 x 784.48 + 416.64 = 1985.6 um of macros. It also needs a gap at the west end for the ring and scan pins, a gap between the parameter SRAMs for the clock pins and the halos round the macros. With the gaps and halos of the floorplan settings the strip is about 2,136 um long, so the core of 2383.68 um has about 248 um to spare. The south strip holds 4 x 416.64 = 1666.6 um and leaves about 717 um free at its west end.

Transition and fanout
~~~~~~~~~~~~~~~~~~~~~

The flow and every sign-off mode limit the transition and the fanout of every net, alike at both speed grades. The transition limits are set for the slow corner, where transitions are longest. The limit holds on nets that never switch too: the buffer trees from the tie cells to the reset pins of the flip-flops without a reset, and the ``test_mode`` nets. A weak driver on a long net into reset pins lets switching neighbours couple a glitch onto it, so these nets need the same edges as the rest.

.. list-table::
   :header-rows: 1
   :widths: 24 12 64

   * - limit
     - value
     - set by
   * - transition of data nets
     - 0.59 ns
     - the SRAMs' input transition limit of 0.5952 ns at the slow corner
   * - transition of clock nets
     - 0.25 ns
     - the sign-off's 150 ps at the registers' clock pins at the typical corner
   * - fanout of every net
     - 8
     - the standard cells' default fanout limit, which the sign-off applies to clock nets too

The slow-corner Liberty of the standard cells (library sg13g2_stdcell_slow_1p08V_125C) gives delays and output transitions for input transitions from 0.0186 to 2.5074 ns, with points at 0.3294 and 0.6408 ns, and the flip-flops' setup and hold for data transitions of 0.0186, 0.516, 1.263 and 2.5074 ns. The slow-corner Liberty of both SRAMs (libraries RM_IHPSG13_1P_64x64_c2_bm_bist and RM_IHPSG13_1P_256x32_c2_bm_bist) gives every input a maximum transition of 0.5952 ns, which is also the top of its tables, so an SRAM input beyond it would be timed outside its characterization. The data limit is therefore taken just below it, at 0.59 ns. This lies below the cells' point at 0.6408 ns, so no cell delay is extrapolated in input transition, and below 10% of either period (0.667 ns at 6.666 ns and 0.75 ns at 7.5 ns). At the fast corner the SRAMs allow 0.38 ns, and a net at 0.59 ns at the slow corner has about 0.20 ns there.

At 0.59 ns a drive-1 buffer (sg13g2_buf_1) carries at most 92 fF at the slow corner, and a drive-4 buffer 367 fF. Eight inputs of about 3 fF leave a drive-1 buffer about 68 fF of wire, or about 360 um of Metal2 at 0.19 fF/um, the flow's estimate for the slow corner. The limit therefore excludes a buffer like the drive-1 buffer of run routed-paths, which drove 170 fF with a transition of 1.07 ns on the worst path.

The sign-off holds the transition at the registers' clock pins to 150 ps at the typical corner. At equal load, every buffer from sg13g2_buf_1 to sg13g2_buf_16 has an output transition 1.55 times longer at the slow corner than at the typical one, and 1.71 times longer with the 12% of extra wire capacitance that the sign-off extracts at the slow corner. 150 ps at the typical corner thus corresponds to about 0.26 ns at the slow one, and the clock limit is 0.25 ns. A transition that depends mostly on wire resistance grows less from the typical to the slow corner, so this limit does not guarantee the 150 ps, and the sign-off's own check at the typical corner is the one that binds. The tree of run signoff-frozen reached 64 ps at the typical corner. The sign-off's electrical check applies the SDC's clock limit to ideal clocks only, not to the propagated clocks that it times, so ``make check-limits`` holds every pin of the propagated clock network to it on the routed layout, and the clock-tree and ECO stages raise the drive of clock buffers whose nets exceed 0.20 ns on estimated wires and 0.22 ns on extracted wires (run record release-1.4.1). The clock limit lies in the first interval of the flip-flops' constraint tables (0.0186 to 0.516 ns) and far below the 0.5952 ns of the SRAMs' clock pin.

The fanout limit of 8 bounds the input load of a net to about 25 fF, about a quarter of what a drive-1 buffer carries at 0.59 ns, so the wire and not the fanout sets the size of a driver.

Cell library
~~~~~~~~~~~~

Every step that times or models the slice reads one Liberty of the standard cells at each corner: the kit's own, in ``$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib``, revision 0.1.4. Synthesis, the flow's repairs, the project's own timing checks, the current bound and the hand-off views read it, and the sign-off configuration names it for each of its three corners (``[[corner]]`` in ``signoff/l2t_slice.common.toml``), because by default the sign-off reads the OpenROAD flow's platform copy of the library, revision 0.1.3. The two revisions differ in the delay and constraint tables and in the pins' capacitance ranges. On the layout of run release-1.3, the sign-off's timing of the 150 MHz grade read a worst setup slack of +0.349 ns with revision 0.1.3 and +0.186 ns with revision 0.1.4, and a worst hold slack of +0.057 ns and +0.031 ns, on the same extraction; the project's own timing, on revision 0.1.4, reads +0.186 ns as well. Signing off on the older copy would thus judge the slice on more margin than the library that the flow closed on, and that the chip's own timing of the hand-off models builds on, gives. The SRAMs' Liberty is the same in both places apart from the form of one capacitance limit, and is left to the sign-off.

Floorplan
---------

The data flow runs west to east through a central band that holds no macro. The SRAMs stand in two strips along the north and south core edges with their pins facing the band. Every signal pin of these SRAMs is on one long edge, so the north strip is placed in R0 and the south strip in MX. The SRAMs block Metal1 to Metal4, and Metal5 carries the power straps over them, so no signal crosses a strip and every block pin on the north and south edges sits in a gap of its strip.

The sketch is not to scale. North is up.

::

  ring_out, scan_out,                 clocks and resets
  scan_en, test_mode
            |                                 |
         +------+--------------------------+------+--------------------------+-------------+
         |      | u_param_sram0            |      | u_param_sram1            | u_bias_sram |
         |      +--------------------------+      +--------------------------+-------------+
         |                                                                                 |
   ev_*  |  input       cluster       register file and         sorter, input buffer,     |  rec_*
  -----> |  registers   engine        comparators, match unit,  output node, record       | ----->
         |                            object builder                                       |
         |                       +---------------------------------------------------------+
         |                       | MAC lanes                                               |
         |                       +--------------+--------------+--------------+------------+
         |                       | u_weight_    | u_weight_    | u_weight_    | u_weight_  |
         |                       | sram0        | sram1        | sram2        | sram3      |
         +------+----------------+--------------+--------------+--------------+------------+
                |
         ring_in, scan_in

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - unit or group
     - place
   * - ``ev_receiver`` input registers
     - west edge, each ``ev_*`` bit within about 50 um of its pin
   * - ``cluster_engine``
     - west third of the band, next to the input registers
   * - ``cluster_regfile`` and its comparators, ``match_unit``
     - middle of the band under the parameter SRAMs, the register file and comparators in one placement region whose bounding box is at most 25% of the core area
   * - ``object_builder``, ``object_sorter``
     - between the match unit and the network
   * - network input buffer and output node
     - east part of the band
   * - ``mac_lane`` instances
     - south-east, between the weight SRAMs and the band
   * - ``record_tx``
     - east edge, each ``rec_*`` bit within about 50 um of its pin
   * - SRAM output registers
     - at the pins of their SRAM, since clock to output is 5.1 to 5.3 ns at the slow corner
   * - ``ring_node``, ``ring_bridge``
     - west end, near the ring pins

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - edge
     - pins
   * - west
     - ``ev_data``, ``ev_valid``, ``ev_start``, ``ev_end``
   * - east
     - ``rec_data``, ``rec_valid``, ``rec_start``, ``rec_end``, between the bias SRAM and the weight SRAMs
   * - north
     - ``ring_out``, ``scan_out``, ``scan_en`` and ``test_mode`` in the gap at the west end of the strip, ``core_clk``, ``core_rst_n``, ``ring_clk`` and ``ring_rst_n`` in the gap between the parameter SRAMs
   * - south
     - ``ring_in`` and ``scan_in`` at the west end, at the x of ``ring_out`` and ``scan_out``

Every port has a buffer or flip-flop next to its pin.

If the core at 50% utilization comes out narrower than about 2,050 um, or the north strip does not fit with its gaps and halos, the bias SRAM moves into the band beside the output node, with its pins facing the lanes, and the core does not grow. The bias SRAM is read for only 49 words an event, and its output registers stay at its pins wherever it is placed.

Power
-----

The grid has three layers, fed from the block's supply pins on TopMetal1.

.. list-table::
   :header-rows: 1
   :widths: 16 14 70

   * - layer
     - direction
     - use
   * - Metal1
     - horizontal
     - follow-pins along every standard-cell row, 0.44 um
   * - Metal5
     - horizontal
     - straps across every SRAM that meet its vertical Metal4 supply pins (``VDD!``, ``VSS!`` and ``VDDARRAY!``, the last joined to VDD)
   * - TopMetal1
     - vertical
     - straps of 2.2 um that are the block's supply pins, one VSS and one VDD strap 22.2 um apart in each set and a set every 200 um, joined to the Metal5 straps over the SRAMs and by via stacks to the Metal1 rails

Metal5 carries no straps over the standard cells. There it would run parallel to the Metal1 rails, so it would add no path from the TopMetal1 straps to the rails that the via stacks do not give already, and every Metal5 strap would take tracks from the only horizontal signal layer above Metal3. The rails are therefore joined straight up to the TopMetal1 straps. TopMetal2 is never used by the slice, and the chip joins the TopMetal1 pins from its own TopMetal2 grid (integration notes, section Power).

The static drop is at most 3% on each rail from the chip's supply to a cell, and the drops of the chip's grid and the slice's add. The specification gives the slice 1% (12 mV), measured from the points where the chip's TopMetal2 straps cross the TopMetal1 pins with the activity of the sustained workload, and the chip 2% down to those points, TopVia2 included. The analysis assumes the sparsest TopMetal2 grid that the integration notes allow, a strap of each net every 200 um with the first and last at most 200 um from the slice's edges, and puts the first VDD strap a whole pitch above the south edge, so that the VDD straps of the slice have the longest run fed from one end.

Strap width and pitch
~~~~~~~~~~~~~~~~~~~~~

The straps are sized for a bound on the current, not for the workload. With every net toggling at half the clock rate, every clock gate open and every SRAM accessed in each cycle, the routed layout draws 192 mW at the typical corner (vectorless estimate on the layout of run fixed-outline), so the grid is sized for 200 mA, 28 times the 7.2 mA of the sustained workload. Over the core this is J = 7.0e-8 A/um2. The slice's drop budget is 1% of 1.2 V, 12 mV on each rail.

The drop has three parts. P is the width of core that one strap feeds, w the strap width, h the row height (3.78 um) and P2 the pitch of the chip's TopMetal2 straps of one net (200 um). The worst place is the east end of the core, where the last VDD strap feeds 241.5 um of core and the rails run 141.5 um past it.

.. list-table::
   :header-rows: 1
   :widths: 40 36 24

   * - part
     - expression
     - drop at 200 mA
   * - Metal1 rail (0.307 ohm/um), 141.5 um past the last stack of its net
     - J h r L\ :sup:`2` / 2
     - 0.8 mV
   * - via stack from Metal1 to TopMetal1 (five cuts on each of Via1 to Via4, two on TopVia1, about 18 ohm), carrying J h P
     - J h P R
     - 1.2 mV
   * - TopMetal1 strap (0.021 ohm/square), fed from one end over P2 at the slice's edge
     - J P (0.021 / w) P2\ :sup:`2` / 2
     - 3.3 mV
   * - total
     -
     - 5.2 mV (0.43%)

The drop therefore sets neither the width nor the pitch, and both are taken as small as other needs allow, because each strap's via stacks block tracks on Metal2 to Metal5 over the strap's width at every row. The pitch is set by the SRAMs. Their Metal5 straps are fed only where TopMetal1 straps of both nets cross them, and at 200 um the narrowest SRAM (416.64 um) is crossed by two sets. The width is set by the chip's via. A TopVia2 cut (0.9 um) with its enclosure of 0.5 um needs 1.9 um of TopMetal1, so the straps are 2.2 um wide, and at 200 mA the busiest crossing (the east VDD strap at 200 um, which feeds 296 um of its length) carries 5.0 mA, within the 10 mA of one cut. The via stacks of both nets then take 2 x (2.2 + 2 x 0.21 + 0.2) / 200 = 2.8% of the tracks on Metal2 and Metal4, counting a track's spacing and half its width on each side. The grid of the earlier layouts, straps of 6 um at 75 um, took 17% for a drop that was smaller still.

In run fixed-outline the sustained workload drew 8.62 mW, and the drop was 1.78 mV (0.15%) on VDD and 1.18 mV (0.10%) on VSS, with at most 0.06 mV at the SRAMs' supply pins. The table's even current density misses where the worst VDD point lies, at a cluster of clock tree buffers near (1129, 1081) um, where one rail carries up to 69 uA from the stacks 200 um apart. Those buffers toggle at the clock rate in the workload already, so at the current bound the drop grows by about the 5.2 mV of the table, to about 0.6%, within the slice's 1%.

The bound was estimated again on the filled layout of release 1.4.1 (``make current-bound``, run release-1.4.1), with the same activity, the parasitics of the fill counted as grounded metal, and each corner's own libraries. The current is the power over that corner's supply.

.. list-table::
   :header-rows: 1
   :widths: 28 24 24 24

   * - vectorless bound
     - typical (1.2 V)
     - slow (1.08 V)
     - fast (1.32 V)
   * - 133 MHz
     - 210 mW, 175 mA
     - 191 mW, 177 mA
     - 258 mW, 195 mA
   * - 150 MHz
     - 236 mW, 197 mA
     - 215 mW, 199 mA
     - 290 mW, 220 mA

The fast corner draws the most, because the switching energy grows with the supply, and leakage is small at every corner. At 150 MHz and the fast corner the bound exceeds the 200 mA for which the straps are sized by 10%. At 220 mA the table's drop grows in proportion to 5.7 mV (0.48%), within the slice's 12 mV, and the busiest crossing carries 5.5 mA, within the 10 mA of one TopVia2 cut, so the width and pitch stand for both grades. The sustained workload draws 6 to 9 mA at every corner and grade (integration notes, section Power).

The first set lies west of ``u_param_sram0``, because the rows between the core's west edge and that SRAM's halo reach no other strap. The rows in the gap between the two parameter SRAMs reach no set either, so the power grid adds one short pair of straps over them (VDD at x = 868.0 um and VSS at 890.8 um). The pair runs down to the first full-width rows below the SRAMs' halos and is fed through their via stacks, so the chip need not connect it.

Metal fill
----------

The slice is filled on every layer that it owns, so that the chip can take it as a finished block and never fills inside its outline. These are the device layers Activ and GatPoly, the signal layers Metal1 to Metal5 and TopMetal1, which carries the grid. TopMetal2 belongs to the chip, which fills it over the slice as over the rest of the die. Fill is added by its own flow stage after routing and after any ECO, from the routed database. The cells come first, then the metal shapes, which are written into the database and the final DEF and so into the GDS. The stage reads only committed files and gives the same result at its pinned thread count.

Activ and GatPoly
~~~~~~~~~~~~~~~~~

Fill shapes on a device layer may not lie over a cell, and the rows cover the core. Outside the cells there remain the die margin (4.8 um east and west, 3.78 um north and south), the 10 um halos round the SRAMs and the channels between the weight SRAMs. After the kit's spacings of Activ fill to Activ (0.42 um, AFil.c1), to GatPoly and Cont (1.1 um, AFil.c) and to NWell (1.0 um, AFil.d), these leave 69,200 um2, and squares of 3.4 um at a 5.0 um pitch in them hold 14,400 um2, 0.50% of the outline (run record release-1.3, section Fill trials). The unfilled slice has 34.25% Activ, 0.75% short of the kit's minimum, so shapes outside the cells cannot close the gap.

The Activ comes instead from decap cells, which hold more Activ for their width than the filler cells do (1.89 um2 of Activ for each um of row in ``sg13g2_decap_8``, against 1.39 in ``sg13g2_fill_8``). After the filler cells are placed, every ``sg13g2_fill_8`` becomes an ``sg13g2_decap_8`` with an ``sg13g2_fill_1`` beside it, and every ``sg13g2_fill_4`` becomes an ``sg13g2_decap_4``. A decap cell's Metal1 can break spacing to a wire that the router laid over a filler cell, so the router's checker judges the filled rows, and each decap cell inside one of its markers goes back to filler cells, for up to three rounds. The decap cells also add capacitance between the rails. GatPoly lies at 24.6% with the decap cells, above the kit's 15%, and gets no fill shapes.

Metal fill
~~~~~~~~~~

The metal fill consists of rectangles, long along the layer's routing direction where a gap allows. They are placed in free space over the whole outline, largest first, so that the rows of 5 um squares in open areas give way to narrower shapes in the gaps between wires.

.. list-table::
   :header-rows: 1
   :widths: 16 36 16 16 16

   * - layer
     - shapes (um, along x by along y)
     - to fill
     - to other metal
     - to outline
   * - Metal1
     - 5 x 2, 2 x 2, 1 x 1
     - 0.6 um
     - 0.6 um
     - 0.5 um
   * - Metal2, Metal4
     - 5 to 1 x 5, 5 to 1 x 2, 1 x 1
     - 0.6 um
     - 0.6 um
     - 0.5 um
   * - Metal3, Metal5
     - 5 x 5 to 1, 2 x 5 to 1, 1 x 1
     - 0.6 um
     - 0.6 um
     - 0.5 um
   * - TopMetal1
     - 5 x 10
     - 3.2 um
     - 3.2 um
     - 3.2 um

The kit limits a fill shape to 5 um on Metal1 to Metal5 (MFil.a2) and to 10 um on TopMetal1 (TM1Fil.a1), and sets its spacing to drawn metal at 0.42 um (MFil.c) and 3.0 um (TM1Fil.c). The spacing to signal wires, pins and supply straps is 0.6 um on Metal1 to Metal5. At the rule's 0.42 um a fill shape beside a wire would couple to it with about half the capacitance of a neighbouring wire at the minimum pitch, and at 0.6 um with about a third. A wider spacing costs density where the wires are dense. At 1.0 um, Metal2 and Metal3 reached only 28% and 30% of the outline in a trial, below the kit's 35% (run record release-1.3, section Fill trials). Metal1 is filled between the rails over the filler cells, where the shapes are 2 um high. The shapes keep 0.5 um from the outline, so that a wire of the chip along the slice's edge keeps more than the rule's spacing from them.

No fill is placed in these areas:

- inside each SRAM on Metal1 to Metal4, and within 1.0 um of its outline, because the SRAM's own wiring lies under obstructions that cover it only in part (Metal5 and TopMetal1 over the SRAMs are filled, since the SRAMs use neither);
- within 2.0 um of a signal pin on Metal1 to Metal5, so that the chip's wire can reach the pin from any side;
- on Activ and GatPoly outside the cells.

The slice aims at the kit's density limits on each layer: at least 35% and at most 60% of the outline on Metal1 to Metal5, with 25% to 75% in every window of 800 by 800 um; 25% to 70% on TopMetal1; 35% to 55% on Activ, with 25% to 65% in every window; and at least 15% on GatPoly. The densities of the released layout are in the integration notes (section Metal fill and density).

An ECO on a filled layout removes the fill and the filler and decap cells first, makes its edits and routes them, and then adds the cells and the fill again by the same procedures. The fill is placed region by region, so it changes only near the new wires and cells.

The sign-off's extraction passes over the fill. The project's own extraction therefore runs beside it with each fill shape taken as a wire of VSS, which couples more than floating fill does, and times every mode and corner of both grades on those parasitics as well.
