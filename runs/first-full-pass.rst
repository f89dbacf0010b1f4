First full pass to GDS and sign-off
===================================

The four-lane design (RTL of commit 0f0a65e with four lanes, flow of commit 1b43542) was taken from the placed database through the clock trees, routing, fill and GDS with ``make gds``, and then through the whole ``signoff run signoff/l2t_slice.toml``. The run took 95 min 42 s, most of it in the DRC deck's extra rules.

The verdict was SIGNOFF FAIL with 25 checks passed. Every layout and timing check passed: placement, macros, grid, routing (0 router violations), antenna, DRC (main and extra rules, 0 markers), LVS, parasitics, corners, slack, clocks, electrical, sdc, constrained and exceptions. So did the function and logic checks that ran: bench, coverage (99.3% of lines, 97.4% of branches), gatesim, size, equiv, rtl and structure, and the goals.

.. list-table:: Checks that failed
   :header-rows: 1
   :widths: 15 45 40

   * - check
     - report line
     - fix
   * - crossings
     - 6 crossings with no [[crossing]] entry: core_rst_n (asynchronous) to u_core_reset_sync.stage2 ... (94 in ring mode, 958 in shift mode)
     - [[crossing]] entries for the resets, the request and acknowledge synchronizers and the command and result words they qualify; in shift mode the resets bypass their synchronizers, so they have an entry of scheme ``other`` for that mode alone
   * - power, ir
     - the workload test=workload runs ring_clk at 10 ns, and the mode func signs it off at 50 ns; pass the bench that period in power.workload
     - ``[power] workload = "test=workload +ring_ns=50"``. IR drop could not run without the workload's power.
   * - mutants
     - 66.667 % (at least 85), 20 of 30 caught
     - directed bench cases (commits 4615cbb and d3d9057): 28 of 30 caught
   * - record
     - runs/signoff.csv has no row for l2t_slice
     - the next whole run records its figures

.. list-table:: Timing on the extracted layout (ns; TNS 0 at every corner)
   :header-rows: 1
   :widths: 16 28 28 28

   * - mode
     - slow setup / hold
     - typical setup / hold
     - fast setup / hold
   * - func, ring
     - +0.694 / +0.221
     - +3.008 / +0.149
     - +3.193 / +0.077
   * - shift
     - +11.371 / +0.226
     - +16.495 / +0.174
     - +19.291 / +0.103

The routed design holds 63,687 standard cells in 1,061,166 um2 (fill excluded) and 348,421 um2 of macros, 48.2% of the 2419.68 x 1209.60 um core (die 2429.28 x 1217.16 um). Clock latency at the slow corner is 1.65 ns, skew at the registers 0.57 ns with the SRAMs clocked about 0.4 ns early on purpose, clock slew 89 ps. The power on the workload was 10.14 mW at the typical corner, from a run whose ring clock was 10 ns.

How the flow got there, from the flow's own reports: a first ``slack`` check missed setup by 0.084 ns on ``u_ev_receiver.evt_start`` to the chamber pipe's merge stage and failed the port-buffer rule on four scan ports, which the flow had not seen because it estimated wires on nominal RC. The flow now times each corner with the sign-off's wire capacitance (x1.12 slow, x0.88 fast) and puts a buffer on every port before the tree. Global routing first overflowed by 439 tracks on 389 edges, because timing-driven placement had packed the register file against the east wall of its region; routability-driven placement and lower layer adjustments brought it to one track over a reduced capacity, and detailed routing ended with 0 violations. The TopMetal1 straps' via stacks take about 16% of the vertical routing capacity.

Not checked in this run: the kit's stricter antenna deck on the GDS, IR drop, and the density rules.
