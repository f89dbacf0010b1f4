l2t_slice specification
=======================

The slice receives every level-1 accepted event on a 64-bit stream from the west, finds clusters in the EM and hadronic calorimeter layers and in the chamber layer, matches them into objects, keeps the eight leading objects in a configured order, runs a 64-64-1 perceptron on them and sends a 9-beat trigger record to the east. It is one flat IHP SG13G2 macro clocked at 133 MHz, with seven SRAMs. Four slices are stacked north to south on the chip, each trained for one physics channel and fed the same stream. Ports, layouts, registers and the ring are in the interface document. Clustering, matching and ordering follow the level-2 preprocessing of the H1 paper "Level 2 DDB2 intelligent preprocessing" (section II, Clustering, Matching and Ordering), and the network follows the H1 neural network trigger.

N is the number of MAC lanes, fixed at 8 (parameter ``MAC_LANES``; 4, 8 and 16 are supported).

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

Clusters are ranked in the order in which the two search pipes find them. The calorimeter pipe finds the clusters of EM half row (p, h) in step s = 2p' + h + 8 and those of hadronic half row (p, h) in step s = 2p' + h + 76, where h = t div 8 is the theta half and p' is p + 32 for rows 0 and 1 and p otherwise. The chamber pipe finds the clusters of half row (p, h) in step s = 2p + h. Clusters are ranked by step; within a step the calorimeter pipe's come first, then the chamber pipe's, each in increasing theta. Ranks start at 0.

The clusters of rank 0 to 31 are kept in the register file; each one of rank 32 or more adds one to the event's overflow count, which saturates at 255.

Matching
~~~~~~~~

Matching builds at most 32 objects from the kept clusters. A cluster is unused until it is claimed. For each seed layer L in ``SEED_ORDER``, up to the first code 3:

1. The seed is the unused cluster of layer L with the highest total, the lower rank on a tie. If there is none, matching goes on with the next seed layer.
2. The seed is claimed.
3. For each other layer M, the candidates are the clusters of layer M whose theta distance to the seed is at most the theta window of M and whose phi distance (the shorter way round) is at most the phi window of M (``WINDOW``). Calorimeter candidates must be unused; chamber candidates may be used or not. The winner of layer M is the candidate with the highest total, the lower rank on a tie. A calorimeter winner is claimed; a chamber winner is not.
4. The seed and its winners form one object, and step 1 follows.

Objects are numbered in the order in which they are formed. A chamber seed is claimed like any other seed, so a chamber cluster seeds at most once, although it may be the winner of several objects.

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

Object 0 of the list is the leading object. Components 0 and 1 of objects 1 to 7 are then replaced by theta and phi relative to it: theta minus the leading theta (-15 to 15), and phi minus the leading phi taken the shorter way round (-16 to 15; a difference of exactly 16 gives -16). Both are 8-bit two's complement. The leading object keeps its absolute theta and phi. The components of objects beyond the number of objects are 0.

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

The parameter SRAM of an event is the one selected by bit 0 of its header. Each kept cluster's parameters take one 32-bit half of one word, in the order of the register-file writes: bits 7:0 centre, bits 19:8 ring, bits 23:20 hits, bits 31:24 zero. The two clusters written in one cycle share a word. The word and half are held in the cluster's register-file entry.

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
   * - 3 to 18
     - tail steps 128 to 143 of the calorimeter pipe, one per cycle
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
     - request and acknowledge crossing into the core domain, execution of ring commands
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
