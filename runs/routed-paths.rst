Worst routed paths
==================

The worst path of each group in the routed layout of run fixed-outline (commit d55d370), setup at the slow corner (1.08 V, 125 C) and hold at the fast corner (1.32 V, -40 C), each corner in a timing session of its own. The groups come from ``make paths`` (``scripts/routed_paths.tcl``), which reads the final netlist with the flow's own extraction (capacitance scaled by 1.12 and 0.88) and the sign-off SDC of each mode. It is about 0.2 ns more pessimistic on setup than the sign-off's own timing, whose worst path per mode and corner is given at the end.

Setup, slow corner
------------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - group
     - func
     - ring
     - worst path (func, or ring where only ring has it)
   * - any path
     - +0.648
     - +0.648
     - ``u_cluster_regfile.g_entry[28].data[9]`` to ``u_match_unit.seed_half_key[14]``: the match loop's read of the register file
   * - SRAM read
     - +0.776
     - +0.776
     - ``u_weight_sram0.u_macro/A_DOUT[6]`` to ``u_weight_sram0.dout_q[6]``
   * - SRAM inputs
     - +0.965
     - +0.965
     - ``u_ring_bridge.ring_sram_re`` to ``u_param_sram0.u_macro/A_BM[2]``
   * - match loop
     - +0.958
     - +0.958
     - ``u_match_unit.step_layer[0]`` to ``u_match_unit.g_layer[2].half_key[0]``
   * - ``ev_*`` budget (3.0 ns)
     - +2.832
     - +2.832
     - ``ev_data[35]`` to ``u_ev_receiver.in_data[35]``
   * - ``rec_*`` budget (3.75 ns)
     - +2.691
     - +2.691
     - ``u_record_tx.rec_valid`` to ``rec_valid``
   * - ``ring_in`` budget (22.5 ns)
     -
     - +25.187
     - ``ring_in`` to the clock gate of the ring window
   * - ``ring_out`` budget (22.5 ns)
     -
     - +25.779
     - ``u_ring_node.window[59]`` to ``ring_out``
   * - crossing bound, ``core_clk`` to ``ring_clk``
     -
     - +6.316
     - ``u_ring_bridge.result_rejected`` to ``u_ring_node.command_state[0]``
   * - crossing bound, ``ring_clk`` to ``core_clk``
     -
     - +6.736
     - ``u_ring_node.cmd_address[12]`` to ``u_ring_bridge.command_address[12]``

In shift mode (40 ns) the worst setup path is ``scan_en`` to a scan enable pin, +14.774 ns, and the scan ports keep +21.8 ns (``scan_in``) and +22.1 ns (``scan_out``) of their 16 ns budgets.

In this session the match loop's read of the register file comes first, with the SRAM read 0.13 ns behind it. The sign-off's timing, below, puts the SRAM reads first (+0.809 to +0.886 ns, weight and parameter SRAMs) with a merge path of the calorimeter pipe's cluster selection at +0.857 ns among them, and lists no match-loop path among its five worst, so there the match loop lies above +0.886 ns. The next speed grade is limited by the SRAM reads and then by the match loop. The port budgets keep most of their time: the ``ev_*`` and ``rec_*`` paths are single flip-flops at their pins, so about 2.7 ns of each budget is spare at this clock.

Hold, fast corner
-----------------

.. list-table::
   :header-rows: 1
   :widths: 20 12 12 56

   * - group
     - func
     - shift
     - worst path
   * - any path
     - +0.067
     - +0.076
     - func: ``u_cluster_engine.u_collector.par_din[63]`` to ``u_param_sram1.u_macro/A_DIN[63]``; shift: a register-file bit to the scan input of another
   * - ``ev_*``
     - +0.229
     - +0.229
     - ``ev_data[56]`` to ``u_ev_receiver.in_data[56]``
   * - ``rec_*``
     - +0.144
     - +0.144
     - ``u_record_tx.rec_data[38]`` to ``rec_data[38]``
   * - ``ring_in``, ``ring_out`` (ring mode)
     - +0.183, +0.410
     -
     - ``ring_in`` to ``u_ring_node.window[0]``; ``u_ring_node.window[59]`` to ``ring_out``
   * - ``scan_in``, ``scan_out``
     -
     - +0.172, +0.253
     - ``scan_in[8]`` to ``u_ring_node.cmd_address[2]``; ``window_row[562]`` to ``scan_out[0]``

The closest hold path is the collector's parameter data into the SRAM, whose pins need 0.1 ns of hold at the fast corner.

``make check-reset-output`` reads, in the same session, the path from ``core_rst_n`` through ``u_valid_reset_sync`` and the clear arc of ``rec_valid`` to its pin: 4.738 ns at the slow corner and 1.891 ns at the fast corner, against the 7.5 ns of the interface.

The sign-off's worst paths
--------------------------

The whole sign-off run of the same layout (run record fixed-outline) gave, for every mode at the slow corner, setup +0.809 ns on the read of ``u_weight_sram0`` (func and ring) and +14.980 ns from ``scan_en`` (shift), and at the fast corner hold +0.087 ns on the ring bridge's select into ``u_weight_sram2`` (func and ring) and +0.097 ns between two register-file bits on a scan chain (shift). The worst setup path, shortened::

    Startpoint: u_weight_sram0.u_macro (rising edge-triggered flip-flop clocked by core_clk)
    Endpoint: u_weight_sram0.dout_q[6]$_DFF_P_ (rising edge-triggered flip-flop clocked by core_clk)
        1  64.5045  0.0695  0.1481  1.3221 ^ sram_clkbuf19227/X (sg13g2_buf_8)
                    0.0986  0.0143  1.3363 ^ u_weight_sram0.u_macro/A_CLK
        1   4.5062  0.0669  5.4324  6.7688 ^ u_weight_sram0.u_macro/A_DOUT[6]
        1 169.8023  1.0714  0.8341  7.6029 ^ rebuffer17450/X (sg13g2_buf_1)
                    1.0771  0.0670  7.6698 ^ u_weight_sram0.dout_q[6]$_DFF_P_/D (sg13g2_sdfrbpq_1)
                                    7.6698   data arrival time
                    0.0707  0.0013  9.2305 ^ u_weight_sram0.dout_q[6]$_DFF_P_/CLK (sg13g2_sdfrbpq_1)
                                   -0.5702  8.4791   library setup time
                                    0.8092   slack (MET)

The SRAM is clocked 1.34 ns after the clock pin and its output register 9.23 - 7.5 = 1.73 ns after it, so the SRAM's early clock gives the read 0.39 ns. The path's weak point is a drive-1 buffer of the repair that drives 170 fF with a 1.07 ns slew, which costs about 0.8 ns of buffer delay and 0.3 ns of extra setup at the register; a stronger buffer there is the first change for a faster grade.

The port budgets in the sign-off's timing, which counts them from the mean clock arrival at the registers: ``rec_*`` output setup +2.725 ns at the slow corner (``rec_valid``) and output hold +0.133 ns at the fast corner (``rec_data[38]``), ``ev_*`` input setup +3.685 ns at the fast corner.
