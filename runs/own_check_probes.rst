=====================================
Own checks: probes on bad inputs
=====================================

Every own check was run once on inputs that it must fail, with ``make
probes`` (``tests/probes/run_probes.py``). Each probe calls its script with
the command and variables that the Makefile gives it, at four threads, and
passes only when the script exits non-zero with the expected message. The
small inputs are the hand-written netlists and bench in ``tests/probes/``,
copies made at run time under ``build/own/probes/`` (cut, thinned, edited or
moved), and the placed and final levels under ``build/``, read only. The
flat timing and power probes use a top with the real ports of ``rast_top``
and eight three-cell lanes, so the committed SDC reads unchanged. Without its
bad edit that top passes flat timing (setup 230.2 ps, hold 22.4 ps at SS,
recorded with commit ``c1850d1``).

Two scripts passed a bad input and were mended in commit ``c1850d1``, whose
runs gave the figures below:

* ``flat_timing.tcl`` passed with a lane SPEF cut cleanly after three of its
  five nets, because the read gives no error and the nets after the cut time
  as pin loads. It now counts the lane drivers without parasitics and exits 2
  above 0.5%. The final lane leaves 35 drivers of about 33,600 (0.10%)
  without parasitics by itself, all full adder outputs that the extractor
  skips. The real flat timing at SS, func gives the same figures as before
  (setup 17.0 ps, hold 27.9 ps, PASS).
* ``floorplan_check.tcl`` passed with the lane's ``3_pdn.def`` cut at 30%,
  after its components, since only that section is read. The floorplan DEF
  must now end with ``END DESIGN``, or the check exits 2. The lane's
  floorplan check still passes on its real files.

The results of the last run are listed below (``build/own/probes/``).

===================  ========================================  ==========================  =====================================================  ======
Script               Bad input                                 Expected failure            Message seen                                           Result
===================  ========================================  ==========================  =====================================================  ======
gating_share.py      ``gating_short.v``, 11 of 12 flops gated  share under 92%             ``probe 12 11 91.67% 92.0% FAIL``                      pass
gating_share.py      lane final netlist cut at half            netlist cannot be read      ``cut lane cannot be read: netlist: expected ')'``     pass
gating_share.py      FLOW_HOME without the kit's libraries     cannot run                  ``expected 16 cell libraries in ..., found 0``         pass
vt_share.py          ``vt_heavy.v``, 3 of 10 cells SLVT        share over 28%              ``probe 10 6 1 3 30.00% 28.0% FAIL``                   pass
vt_share.py          second netlist of a row missing           netlist cannot be read      ``missing cannot be read: [Errno 2] No such file``     pass
vt_share.py          lane final netlist cut at a third         netlist cannot be read      ``cut lane cannot be read: netlist: expected None``    pass
scan_shift.py        ``scan_stuck.v``, one SE tied low         shifted pattern wrong       ``scan_in to scan_out 4 yes 21 15 0 FAIL``             pass
scan_shift.py        ``scan_open.v``, one SI undriven          broken chain                ``the chain meets an undriven net or another port``    pass
scan_shift.py        netlist path missing                      cannot run                  ``cannot prepare the run: missing ...``                pass
scan_shift.py        simulator command missing                 cannot run                  ``cannot start the simulator: ... no-such-simulator``  pass
four_state.sh        ``rast_apb.sv`` copy, pslverr not reset   unknown output after reset  ``four_state: FAIL, 4 runs failed``                    pass
four_state.sh        testbench path missing                    cannot run                  ``four_state: missing ...``                            pass
four_state.sh        testbench cut at half                     no verdict                  ``four_state: FAIL, 6 runs failed``                    pass
flat_timing.tcl      200 fF on the net into the lane flop      setup miss                  ``SS func setup into_lanes -569.3 FAIL``               pass
flat_timing.tcl      top copy with seven lanes                 cannot run                  ``flat_timing: 7 lane instances, not 8``               pass
flat_timing.tcl      lane SPEF path missing                    cannot run                  ``flat_timing: missing ...``                           pass
flat_timing.tcl      lane SPEF cut inside a net                cannot run                  ``[ERROR STA-1670] ... syntax error``                  pass
flat_timing.tcl      lane SPEF cut after three of five nets    cannot run                  ``16 of 24 lane drivers have no parasitics``           pass
power.py             same traffic in every run                 idle over 15% of full load  ``idle ... 100.0% 15% FAIL``                           pass
power.py             lane SPEF path missing                    cannot run                  ``power: cannot prepare the runs: missing ...``        pass
power.tcl            activity file cut at 3 kB                 cannot run                  ``[ERROR STA-0169] ... a bad entry``                   pass
power.tcl            lane SPEF cut after three of five nets    cannot run                  ``16 of 24 lane drivers have no parasitics``           pass
floorplan_check.tcl  lane ``3_pdn.def``, every fifth cell out  start utilization off 58%   ``MISS design/start_utilization 46.41%``               pass
floorplan_check.tcl  top ``6_place.def``, u_lane1 9 um right   channel over 10 um          ``MISS design/channels -7.326 to 10.674 um``           pass
floorplan_check.tcl  placed lane database missing              cannot run                  ``FLOORPLAN CHECK CANNOT RUN: ORD-0007``               pass
floorplan_check.tcl  lane ``3_pdn.def`` cut at 30%             cannot run                  ``... is cut short, it does not end with END DESIGN``  pass
floorplan_check.tcl  lane ``3_pdn.def`` cut at 10%             cannot run                  ``... is cut short, it does not end with END DESIGN``  pass
floorplan_check.tcl  top ``6_place.def`` cut at 60%            cannot run                  ``FLOORPLAN CHECK CANNOT RUN: ODB-0421``               pass
utilization.tcl      copy cut at half                          cannot run                  ``FLOORPLAN CHECK CANNOT RUN: missing close-brace``    pass
utilization.tcl      left out of the tree                      cannot run                  ``couldn't read file "scripts/utilization.tcl"``       pass
signoff_summary.py   power check exited 1, nothing pending     miss not listed             ``1 miss(es) that signoff/pending does not list``      pass
signoff_summary.py   sign-off log without its verdict          miss not listed             ``signoff rast_lane no verdict MISS``                  pass
===================  ========================================  ==========================  =====================================================  ======

The table is of the run at commit ``d1da331`` on the layouts of the 52%
floorplan, whose channels are 1.674 um. The channel probe now moves u_lane1
9 um east (it was 5 um), so that one channel passes 10 um; the next one
overlaps, which the check takes as a miss too. The two probes of the
sign-off summary came with ``make signoff``, and the channel probe was run
again alone after its change, at commit ``27a135d``. None of the probe runs
was named in the table of runs.

After the first run two more gaps were closed. The power check now counts
the lane drivers without parasitics as flat timing does (the count is
shared in ``scripts/lane_parasitics.tcl``), and the scan shift check names a
simulator that cannot be started instead of ending with a traceback. The
last run passes all 32 probes. Not checked: a top SPEF cut between nets, in
either script.
