Tag slice with a slew margin and lifted clock gates
===================================================

The slice was built again from synthesis on the files of db8003d, which added two changes to slice_final_5:
the repairs aim 10% under the slew limits (d5a386b), and the clock gates of port registers that arrive
more than 30 ps after the port registers' mean take their clock one tree level higher (db8003d). On the
tree database the lift moved two gates::

   [INFO FLW-0961] u_control.u_port_gate.u_icg lifted above delaybuf_2_clk: registers 52.1 to 52.2 ps after the mean of 342.5, 56.7 ps earlier.
   [INFO FLW-0961] u_message_queue.u_control_gate.u_icg lifted above delaybuf_13_clk: registers 97.8 to 97.8 ps after the mean of 342.5, 69.9 ps earlier.

The tree took 795 hold buffers. Global route ended without overflow at -7.2 ps, and the detailed router
left 7,824, 1,231, 998, 44, 1, 1 and 0 violations in about two hours on seven threads. The ECO stage read
-27.46 ps of setup and -1.69 ps of hold after the route, and its 136 threshold swaps left -27.46 and -0.37
ps, since the failing path ends at a port.

The whole sign-off run (``signoff run signoff/hn_tag_slice.toml --record``) gave SIGNOFF FAIL with 24 groups
passing, DRC, LVS, routing, IR drop (0.39%), gate-level simulation, equivalence, coverage and mutants among
them::

   fail output_setup/func/SS: -0.011227 ns (at least 0), u_write_buffer.gen_entry[0].gen_way[2].block[9]$_DFF_P_/QN to scan_out; 1 of 169 endpoints miss
   fail hold/func/FF: -0.000368 ns (at least 0), u_tag_compare.stage2_operation[33]$_DFF_P_/QN to u_write_merge_queue.tail[0]$_SDFFE_PP0P_/SI; 1 of 10511 endpoints miss
   fail slew/func/SS: 1 pins over; worst u_message_queue.u_output_gate.u_icg/ENA 0.3258 ns (at most 0.32)
   fail port_skew/func/SS/clk: 0.072573 ns (at most 0.0588), u_control.flush_busy$_SDFF_PP0_/CLK at 0.3602, mean 0.2876; 2 of 413 port registers over

Three causes were found in these reports.

- The chain's last flop stood about 150 um from ``scan_out``, so the port path took 135 ps of wire. The
  chains now start and end at the flops nearest their ports (e98e489).
- The lift found the registers of input paths only (252 against sign-off's 413), because a path's pins
  run from its end back into the clock tree, and the launching register of an output path was never
  reached. ``u_message_queue.credit_returned``, the worst register of slice_final_5, is now inside the
  bound, and the register that remains over, ``u_control.flush_busy``, drives an output. The lift now
  walks each path to its register (d846de7); on this tree database it then finds 419 port registers and
  lifts ``u_control``'s flush gate (+97.2 ps) and ``u_result``'s control gate (+45.8 ps) as well.
- The enable of ``u_message_queue.u_output_gate`` is driven by an INVx1 with 24.9 fF of load. Timed with
  sign-off's parasitics, the flow's own timer also reads 325.8 ps there. The repairs after global route,
  which aim at 288 ps, did not take the net, so its global-route parasitics must have read it lower than
  the routed wires do. That was not checked further.

.. list-table::
   :header-rows: 1

   * - Figure
     - slice_final_5
     - slice_final_6
   * - setup WNS at SS (sign-off)
     - +3.9 ps
     - -11.2 ps (scan_out)
   * - hold WNS at FF (sign-off)
     - +1.5 ps
     - -0.4 ps
   * - port-register skew at SS
     - 72.8 ps, 5 of 413 over
     - 72.6 ps, 2 of 413 over
   * - slew misses
     - 1 (329.6 ps against 320)
     - 1 (325.8 ps)
   * - static IR drop
     - 0.33%
     - 0.39%
   * - DRC, LVS, router violations
     - pass, pass, 0
     - pass, pass, 0
   * - utilisation, cell area
     - 53.5%, 3,479 um2
     - 53.4%, 3,470 um2

slice_final_7 was then started from the tree stage on the files of d846de7, with both fixes. Its detailed
route ended without violations after eight passes (8,201, 1,175, 800, 52, 12, 12, 5, 0) in 1 h 28 min on
eight threads. The stage then stopped in the fill step (STA-0340: ``5_1_grt.sdc`` missing), because a
picture target started in a second checkout at db8003d, in the same build folder, had rerun the tree stage
from the older files and removed the global route's outputs, and its tree and global-route logs with them.
So slice_final_7 has a routed database but no ECO stage, GDS or sign-off run, and its stamps call for the
tree stage again. Such targets must not be run from a checkout other than the one that is building.

The picture runs/hn_tag_slice_final.png shows slice_final_6's final database.
