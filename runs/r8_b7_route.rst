R8: B7's tree routed with the margin ECO and the violation repair
=================================================================

R8 routed the tree stage of run B7 on R5's placement and took it toward sign-off: ``make route
THREADS=8`` and then ``make signoff THREADS=8`` at commit 018d1bd of the main line, in the build
folder in which ``make global-route THREADS=8`` at commit 4872353 had repeated B7 (synthesis to
global route from that folder, so not a run from an empty build folder). Against R7 it carries
B7's tree stage (commit 85abbec), the ECO's slew and capacitance repair with a 10% margin
(commit 4872353) and the repair session for violations that the ECO route leaves (commit
018d1bd).

Stages
------

The detailed route took 105.3 minutes and 15 passes (57,874, 14,551, 12,433, 470, 31, 16, 16,
then 1 for seven passes, then 0 violations); R7 took 97.6 minutes and 15 passes.

The ECO sessions on the routed database, each on its own extracted parasitics::

  worst slack max -24.7
  [INFO RSZ-0034] Found 197 slew violations.
  [INFO RSZ-0038] Inserted 211 buffers in 194 nets.
  report: 22 slew and 0 capacitance violations left at SS
  report: slow load buffer for 1 pins on net19118
  report: slow load buffer for 1 pins on net3744
  report: slow load buffer for 1 pins on net19120
  report: slow load buffer for 1 pins on net19117
  worst slack max 8.9
  report: 215 cells added, 264 placed or resized, 1586 nets touched (1102 crossing those cells), 1371 wires removed
  worst slack min -34.7
  [INFO RSZ-0046] Found 352 endpoints with hold violations.
  [INFO RSZ-0032] Inserted 28 hold buffers.
  worst slack min 5.0
  report: 337 cells added, 337 placed or resized, 1744 nets touched (1070 crossing those cells), 1401 wires removed
  report: shift_eco test_clk hold 6.7 ps at SS
  worst slack min -3.4
  [INFO RSZ-0032] Inserted 5 hold buffers.
  report: 109 cells added, 109 placed or resized, 506 nets touched (288 crossing those cells), 355 wires removed
  report: shift_eco test_clk hold 5.0 ps at FF

The setup session found 197 nets over the limits less the 10% margin (R7: 22 over the limits)
and buffered 194 of them; the 22 that it reports as left are counted against the margin. The
worst hold miss at FF, -34.7 ps (R7: -12.4), was at a replay-log SRAM data input
(``u_replay_log.g_macro[6].u_ram.u_macro/wd_in[7]``), where the ECO holds 15 ps of extra hold
uncertainty. With 3,798 nets to route (R7: 1,727) the ECO route stopped on DRT-1231 twice, each time at
the start of its third pass, about 40 minutes in: first at ``out_data[441]`` D and
``u_replay_log.g_macro[2].u_ram.write_data[63]`` SE, then at ``u_capture_port.last_data[475]``
SI; its third attempt routed 3,823 nets with the wires of 25 nets around the three pins taken
off.

That attempt ended after 30 passes with 4 violations, held from its 12th pass (35,742, 2,936,
1,727, 316, 86, 57, 43, 41, 41, 5, 5, then 4); its report lists 9 entries on two pairs of signal
nets, end-of-line spacing on M3 between ``_012037_`` and ``_052545_`` at 95.72, 88.76 um and on
M4 between ``_052752_`` and ``_052891_`` at 92.95, 88.46 um::

  eco_route: 9 violations left; routing their nets again
  report: 9 violations left by the ECO route; 4 nets named in them (_012037_, _052545_, _052752_, _052891_) lose their wires and get back 38 guides

The repair session then routed those four nets again from their guides; its first pass left 19
violations. The rest of the run, the repair's result and the sign-off run are not in this record
yet.
