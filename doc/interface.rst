Interface
=========

The slice is seen by the chip through four groups of ports: the event stream from the hit receiver on the west edge, the trigger record to the decision merger on the east edge, the register ring between stacked slices, and the scan and test ports. This document gives every port, the event and record layouts, the ring frame and address map, every register, and the obligations of the sender. The cluster, object and network arithmetic is defined in the specification (section Function). Numbers are decimal unless written as 0x hexadecimal. Bit 0 is the least significant bit.

Cycles on the event side are ``core_clk`` cycles. Cycle 0 of an event is the cycle in which its last beat (beat 136, with ``ev_end``) is on the port, so that it is sampled by the rising edge that ends cycle 0.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 8 10 58

   * - port
     - dir
     - width
     - edge
     - function
   * - ``core_clk``
     - in
     - 1
     - north
     - core clock, 7.5 ns
   * - ``core_rst_n``
     - in
     - 1
     - north
     - core reset, active low, asserted asynchronously
   * - ``ring_clk``
     - in
     - 1
     - north
     - ring clock, 50 ns, asynchronous to ``core_clk``
   * - ``ring_rst_n``
     - in
     - 1
     - north
     - ring reset, active low, asserted asynchronously
   * - ``ev_data``
     - in
     - 64
     - west
     - event beat
   * - ``ev_valid``
     - in
     - 1
     - west
     - beat present in this cycle
   * - ``ev_start``
     - in
     - 1
     - west
     - first beat of an event (read only with ``ev_valid``)
   * - ``ev_end``
     - in
     - 1
     - west
     - last beat of an event (read only with ``ev_valid``)
   * - ``rec_data``
     - out
     - 64
     - east
     - record beat
   * - ``rec_valid``
     - out
     - 1
     - east
     - record beat present in this cycle
   * - ``rec_start``
     - out
     - 1
     - east
     - first record beat
   * - ``rec_end``
     - out
     - 1
     - east
     - last record beat
   * - ``ring_in``
     - in
     - 1
     - south
     - ring stream from the slice below, sampled on ``ring_clk``
   * - ``ring_out``
     - out
     - 1
     - north
     - ring stream to the slice above, driven from a ``ring_clk`` flip-flop
   * - ``scan_en``
     - in
     - 1
     - north
     - scan shift enable, also the test enable of every clock gate
   * - ``test_mode``
     - in
     - 1
     - north
     - static test mode: bypasses the reset synchronizers and disables the SRAMs
   * - ``scan_in``
     - in
     - 9
     - south
     - scan chain inputs, chain 8 on ``ring_clk``
   * - ``scan_out``
     - out
     - 9
     - north
     - scan chain outputs

``ev_data``, ``ev_start`` and ``ev_end`` are ignored in a cycle without ``ev_valid``. In functional use ``scan_en`` and ``test_mode`` are held low. ``rec_start``, ``rec_end`` and ``rec_data`` are zero in every cycle without ``rec_valid``, except in the first three ``core_clk`` cycles of a core reset, in which they may hold any value while ``rec_valid`` is low.

Event stream
------------

An event is exactly 137 beats. Beats may be separated by any number of idle cycles.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - beat
     - content
   * - 0
     - header, ``ev_start`` set. Bits 31:0 are the header that is copied into the record (bits 23:0 event number, bits 31:24 flags, by convention of the sender). Bit 0 also selects the parameter SRAM bank. Bits 63:32 are ignored.
   * - 1 to 8
     - chamber hit map. Beat 1 + k holds phi rows 4k to 4k + 3. Row 4k + r is in bits 16r + 15 to 16r, and theta t of that row is bit 16r + t.
   * - 9 to 72
     - EM tower energies, 8-bit unsigned. Beat 9 + 2p + h holds phi row p, theta half h. Byte j (bits 8j + 7 to 8j) is theta 8h + j.
   * - 73 to 136
     - hadronic tower energies, the same layout from beat 73. Beat 136 has ``ev_end`` set.

The grid is 32 phi rows by 16 theta columns in each layer. Phi wraps (row 31 neighbours row 0). Theta does not wrap.

Sender's obligations
~~~~~~~~~~~~~~~~~~~~

The sender must keep two spacing rules, both counted from the end marker of the last accepted event (the last event that will produce a record). With N MAC lanes:

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - rule
     - value at N = 4
     - statement
   * - P
     - 1088
     - An end marker comes at least P = 4096/N + 64 cycles after the previous accepted end marker.
   * - G
     - 128
     - A start marker comes at least G = 128 cycles after the previous accepted end marker.

At the full rate, with each end marker P cycles after the previous one, an event can therefore span at most P - G cycles from its start marker to its end marker, idle cycles included. A longer span is legal whenever both rules hold, for example after a pause in the stream. Events of 137 consecutive beats sent every P cycles always comply. G is fixed by the schedule of the slice: the register file holds the previous event until its objects are built, and the start marker clears it.

Framing and dropped events
~~~~~~~~~~~~~~~~~~~~~~~~~~

The receiver accepts an event when all of the following hold, and otherwise drops it without a record. A dropped event never changes the latency of any record.

.. list-table::
   :header-rows: 1
   :widths: 38 32 30

   * - case
     - outcome
     - recorded as
   * - start marker while ``stop`` is set
     - event dropped, beats ignored up to and including the next end marker
     - ``DROP_COUNT`` + 1, ``ERROR_FLAGS.stopped``
   * - start marker less than G cycles after the last accepted end marker
     - event dropped, beats ignored up to and including the next end marker
     - ``DROP_COUNT`` + 1, ``ERROR_FLAGS.gap``
   * - end marker on the 137th beat, less than P cycles after the last accepted end marker
     - event dropped
     - ``DROP_COUNT`` + 1, ``ERROR_FLAGS.interval``
   * - end marker before the 137th beat
     - event dropped
     - ``DROP_COUNT`` + 1, ``ERROR_FLAGS.framing``
   * - 137th beat without end marker
     - event dropped, beats ignored up to and including the next end marker
     - ``DROP_COUNT`` + 1, ``ERROR_FLAGS.framing``
   * - start marker inside an event
     - both events dropped, beats ignored up to and including the next end marker
     - ``DROP_COUNT`` + 1, ``ERROR_FLAGS.framing``
   * - beat outside an event without start marker
     - beat ignored
     - ``ERROR_FLAGS.framing``

While beats are ignored a start marker is ignored too. Outside an event a start marker is refused first for ``stop`` and then for the gap, and an event of one beat (both markers on one beat) that passes both is dropped as too short (``framing``). Inside an event a start marker is a framing fault whatever ``stop`` and the gap, and it counts once in ``DROP_COUNT`` for both events. If its own beat also carries an end marker, the ignoring ends with that beat. The first event after a core reset has no previous accepted end marker, so neither spacing rule applies to it. Only the end marker of an accepted event restarts the P and G counts. A dropped event does not count in ``EVENT_COUNT``.

Trigger record
--------------

Every accepted event produces exactly one record of 9 beats on 9 consecutive cycles. ``rec_start`` is set on beat 0 and ``rec_end`` on beat 8. The first beat is on ``rec_data`` in cycle D of its event, where D is the same for every event (section Latency).

.. list-table::
   :header-rows: 1
   :widths: 15 20 65

   * - beat
     - bits
     - content
   * - 0
     - 31:0
     - header bits 31:0 of the event
   * - 0
     - 47:32
     - score, 16-bit signed
   * - 0
     - 48
     - decision: 1 when the score is greater than or equal to the threshold (signed)
   * - 0
     - 52:49
     - number of objects, 0 to 8
   * - 0
     - 60:53
     - overflow count: clusters found beyond the first 32, saturating at 255
   * - 0
     - 63:61
     - zero
   * - 1 + k
     - 8j + 7 to 8j
     - component j of object k (k = 0 to 7, j = 0 to 7), as given to the network

Object 0 is the leading object. Its components 0 and 1 are its absolute theta and phi. Components 0 and 1 of objects 1 to 7 are theta and phi relative to object 0, as 8-bit two's complement. An object beyond the number of objects has all eight components zero.

Latency
~~~~~~~

D is 4096/N + N + 132 cycles (1160 at N = 4), against the specification's limit of 4096/N + 160. It is the same for empty, typical and overflowing events. A record is preceded by the record of every earlier accepted event and no two records overlap.

Register ring
-------------

The ring is a 1-bit serial chain on ``ring_clk`` through every slice of the chip, from ``ring_in`` at the south edge to ``ring_out`` at the north edge. The ring master outside the slices sends frames into the first slice and reads them back from the last. Each slice holds a 60-bit frame window. A bit sampled on ``ring_in`` at a rising edge of ``ring_clk`` is driven on ``ring_out`` from the 59th rising edge after it. The line is 0 between frames. Frames may follow each other without idle bits.

Frame
~~~~~

A frame is 60 bits, sent most significant bit first.

.. list-table::
   :header-rows: 1
   :widths: 15 15 70

   * - bits
     - field
     - content
   * - 59
     - start
     - 1
   * - 58:55
     - hop
     - number of slices to pass before the addressed one (0 addresses the first slice that the frame enters)
   * - 54:52
     - command
     - 0 no operation, 1 write, 2 read, 3 status, 4 to 7 not defined
   * - 51:48
     - reply
     - written by the addressed slice; sent as 0
   * - 47:32
     - address
     - word address (section Address map)
   * - 31:0
     - data
     - write data; in a status frame, the read-back data

A slice finds a frame when its start bit reaches the end of the window. If hop is not 0 the slice decrements it and passes the frame on unchanged otherwise. If hop is 0 the slice executes the frame, sets hop to 15 so that no later slice executes it, and writes the reply:

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - command
     - condition
     - reply
   * - no operation
     -
     - 0x8
   * - write or read
     - no command pending and the core out of reset: the command is taken
     - 0x8 accepted
   * - write or read
     - a command is pending
     - 0x9 busy, command not taken
   * - write or read
     - the core's reset notice has reached the ring, and the ring has not yet seen it cleared (section Concurrent requests)
     - 0xA core in reset, command not taken
   * - status
     -
     - the state of the last command taken (below); data is replaced by the read-back register
   * - 4 to 7
     -
     - 0xF not defined

A taken command is carried to the core domain by a request and acknowledge handshake and executed there. Its state, returned in the reply of a status frame:

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - state
     - meaning
   * - 0
     - no command since the ring reset
   * - 1
     - pending
   * - 2
     - done. For a read, the read-back register holds the data. A write leaves the read-back register unchanged
   * - 3
     - rejected by the core (section Access rules); nothing was changed, and the read-back register is unchanged
   * - 4
     - failed: the core was reset while the command was pending, before the command took effect. Nothing was changed, and the read-back register is unchanged

The master sends a command frame, then status frames until the state is no longer pending. A command is pending for at most 4 ``ring_clk`` cycles plus 12 ``core_clk`` cycles after the ``ring_clk`` edge at which the slice has found its frame.

Address map
~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - address
     - target
   * - 0x0000 to 0x000F
     - registers (section Registers). 0x0006, 0x0007 and 0x000D to 0x000F are not mapped
   * - 0x1000 to 0x10FF
     - weight SRAM 0 (``u_weight_sram0``), word = address bits 7:0
   * - 0x1100 to 0x11FF
     - weight SRAM 1
   * - 0x1200 to 0x12FF
     - weight SRAM 2
   * - 0x1300 to 0x13FF
     - weight SRAM 3
   * - 0x1400 to 0x14FF
     - bias SRAM (``u_bias_sram``)
   * - 0x2000 to 0x207F
     - parameter SRAM 0 (``u_param_sram0``): 64-bit word = address bits 6:1, half = address bit 0 (0: bits 31:0, 1: bits 63:32)
   * - 0x2080 to 0x20FF
     - parameter SRAM 1 (``u_param_sram1``), the same layout
   * - any other
     - not mapped

A 64-bit parameter word is written as two halves, each with the SRAM's bit mask, so the other half is unchanged.

Registers
~~~~~~~~~

Registers are 32 bits. Bits not listed read as 0 and are not stored. "Config" registers are written only under the access rules below. Reset values apply after both resets are asserted together, as at power-on. A core reset alone keeps every config register and ``CONTROL``.

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 42 18

   * - address
     - name
     - access
     - fields
     - reset
   * - 0x0
     - ``CONTROL``
     - read, write
     - bit 0 ``stop``: refuse new events. Bit 1 ``clear``: writing 1 clears ``EVENT_COUNT``, ``DROP_COUNT``, ``ERROR_FLAGS`` and ``REJECT_COUNT``; it reads as 0
     - ``stop`` = 1
   * - 0x1
     - ``STATUS``
     - read
     - bit 0 ``busy``: an event is in flight. Bit 1 ``halted``: ``stop`` is set and no event is in flight
     -
   * - 0x2
     - ``THRESHOLD``
     - config
     - bits 7:0 EM seed threshold, 15:8 hadronic seed threshold, 19:16 chamber seed threshold
     - 0
   * - 0x3
     - ``WINDOW``
     - config
     - theta and phi windows, 0 to 3, of each candidate layer: bits 1:0 EM theta, 3:2 EM phi, 5:4 hadronic theta, 7:6 hadronic phi, 9:8 chamber theta, 11:10 chamber phi
     - 0
   * - 0x4
     - ``SEED_ORDER``
     - config
     - seed layers in order: bits 1:0 first, 3:2 second, 5:4 third. Layer codes: 0 EM, 1 hadronic, 2 chamber, 3 none (ends the list)
     - 0x34 (EM, then hadronic)
   * - 0x5
     - ``NETWORK``
     - config
     - bits 3:0 activation shift, bits 6:4 sort key (component number, 0 to 7)
     - 0
   * - 0x8
     - ``EVENT_COUNT``
     - read
     - bits 15:0 records sent, saturating. A record counts at the edge that ends its last beat
     -
   * - 0x9
     - ``DROP_COUNT``
     - read
     - bits 15:0 drops, saturating. A start marker inside an event drops two events and counts once
     -
   * - 0xA
     - ``ERROR_FLAGS``
     - read
     - sticky: bit 0 ``framing``, bit 1 ``gap``, bit 2 ``interval``, bit 3 ``stopped``
     -
   * - 0xB
     - ``REJECT_COUNT``
     - read
     - bits 15:0 ring commands rejected by the core, saturating
     -
   * - 0xC
     - ``ID``
     - read
     - bits 7:0 number of MAC lanes N
     - N

``EVENT_COUNT``, ``DROP_COUNT``, ``ERROR_FLAGS`` and ``REJECT_COUNT`` are status and clear on a core reset. An event is in flight from the cycle after its start marker is accepted until its record's last beat has left, or until the cluster engine has finished with it when it is dropped. ``STATUS`` and the access rules see this one cycle later, through a register that samples it at every edge.

Access rules
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - access
     - executed when
   * - read of any register
     - always
   * - write of ``CONTROL``
     - always
   * - write of a config register
     - ``stop`` is set and no event is in flight
   * - read or write of an SRAM word
     - ``stop`` is set and no event is in flight
   * - write of a read-only register, or any access to an unmapped address
     - never

An access that is not executed is rejected: nothing changes, ``REJECT_COUNT`` counts it and its state is 3.

Concurrent requests
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - requests that meet
     - outcome
   * - a ring SRAM access against the network, the collector or the object builder on one SRAM
     - cannot happen: SRAM accesses execute only with ``stop`` set and no event in flight, and are rejected otherwise
   * - a ring write of ``stop`` while an event is arriving
     - the event in reception completes and gets its record; the next start marker is refused
   * - a ring ``clear`` and a counter increment in the same cycle
     - the counter is cleared; the increment is lost
   * - a ring command around a core reset
     - refused with reply 0xA from at most four ``core_clk`` periods plus three ``ring_clk`` periods after ``core_rst_n`` falls or, when both resets are asserted together, after they end, or eight ``core_clk`` periods plus six ``ring_clk`` periods when the ring is still answering the notice of an earlier core reset. A command taken after ``core_rst_n`` falls and before the refusal starts (reply 0x8) never reaches the bridge's sequence and ends as failed (state 4) without effect. The refusal ends at most ten ``ring_clk`` periods after the reset ends at the grades' ``core_clk`` periods, and at most ten ``ring_clk`` periods plus eight ``core_clk`` periods at a longer ``core_clk`` period
   * - a core reset while a command is pending
     - a write that took effect before the reset reached the bridge ends as done, any other command as failed (state 4) without effect; a done read always returns the data read
   * - a ring command during a ring reset
     - lost: the ring reset clears the window, so the core never sees a half-received command
   * - two cluster writes in one step to the register file
     - they always name different entries (their ranks differ)
   * - equal energies in a local maximum, merge, seed or candidate selection
     - the tie rules of the specification (section Function) decide; no case is left open
   * - a seed pre-selected ahead of a layer change and claimed by the step in flight
     - the seed is dropped only if that step set its used flag, and its step slot stays empty; a chamber winner is never claimed, so it still seeds; the objects are exactly those of the specification's matching order
   * - two clusters in one step writing one parameter word
     - they write different halves with the bit mask

Resets
------

Both resets assert asynchronously and release through a two-flip-flop synchronizer in their own domain. Let edge 0 be the first rising edge of the domain's clock after the reset input rises at the pin, and let the release come at least 2.0 ns before edge 0. Logic behind the reset leaves reset after edge 1, and the port accepts its first transfer at edge 2: an event beat on ``ev_*`` sampled at edge 2 (core reset), or the first frame bit on ``ring_in`` sampled at edge 2 (ring reset). Nothing is accepted at edge 0 or 1. A release less than 2.0 ns before edge 0 reaches the synchronizer through the slice's reset buffers too late to be sure of that edge, and the port then accepts its first transfer at edge 2 or at edge 3. A sender that cannot keep the release 2.0 ns ahead of an edge starts at edge 3. ``test_mode`` bypasses both synchronizers.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - reset
     - effect
   * - core reset alone
     - Clears all event state: the receiver, the search pipes, the collector, the register file, matching, sorting, the network and the record. A record in progress stops and must be discarded by the merger, since it lacks ``rec_end``. ``rec_valid`` is the only record line that clears asynchronously, within 7.5 ns of ``core_rst_n`` falling. The other lines change only at ``core_clk`` edges, so every beat that the merger takes with ``rec_valid`` high is whole, and a record whose last beat is taken before ``rec_valid`` falls is complete and valid. No record is sent for events in flight. The status counters clear. ``CONTROL``, the config registers and the SRAM contents are kept, so processing resumes with the same setup. The ring refuses core commands from shortly after the reset asserts until a few ``ring_clk`` periods after it ends (section Concurrent requests), and ends a pending command as done if it took effect, otherwise as failed.
   * - ring reset alone
     - Clears the frame window, the pending request and the command state. The core keeps running. A command already taken by the core completes in the core; its outcome is not reported.
   * - both together
     - Everything above, and ``CONTROL`` and the config registers take their reset values.

The core reset must be asserted for at least one ``core_clk`` period. The ring clock need not run during it, and a reset of any such length is seen by the ring.
