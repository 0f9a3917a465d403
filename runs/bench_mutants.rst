=========================================
Bench mutants: survivors and what they do
=========================================

The sign-off command's mutation check draws 30 mutants over all modules and
20 more in control logic at each level. The whole runs of the lane
(lane-signoff-1, commit ``335b950``) and of the top (top-signoff-2, commit
``4076ccd``) left nine mutants alive that the command could not prove
equivalent. Each was applied again by hand to a scratch copy of the RTL,
limited to the named lane instance, and the bench was run against it with
every port's trace recorded. These bench runs were not named, and their
commit was not recorded.

One survivor was a gap in the vectors. The stuck bit in the walker's W slope
along y (top mutant 22) can only change a tile that passes every edge test
and fails the W test, and no triangle of the vectors has such a tile in any
vertex rotation. The edge run now ends with three external triangles chosen
for it from the reference model, each sent eight times under its own
scissor box. The bench of commit ``cb75694`` fails on that mutant
(``horizon: beat 16 (record 2, beat 4 of it)`` differs) and passes on the
frozen RTL.

The other eight change nothing that the specification defines at a port.
In every run the ports' traces were cycle-identical with and without each
of them, and the bench may not reach inside the design, so they are listed
as weaknesses of the bench rather than met with a check.

=====  =====  ========================================================  ==============================================
Level  No.    Mutant                                                    Why no port sees it
=====  =====  ========================================================  ==============================================
lane   34     ``u_convert.invalid`` inverted                            the stored bit toggles only while the
                                                                        conversion gate is open, and is read after
                                                                        the gate has closed on the right value
lane   99     ``det_ready`` inverted as the load condition of           the class registers last load at the
              ``u_classify.kind``                                       finishing edge, when every input is final
lane   101    ``u_emit.u_link_gate.enable`` stuck at 1                  the link registers are also clocked at edges
                                                                        without a beat, where ``link_valid`` is low
lane   102    ``stage2_valid`` inverted as the load condition of        the sign register reloads from an input
              ``u_convert.negative``                                    register that cannot change before it is read
top    4      ``phase != IDLE`` inverted in ``u_emit.busy``             busy only opens the lane's root clock gate;
                                                                        an idle lane is then clocked, not changed
top    28     bit 9 of ``numerator + weight`` stuck at 0 in the         ``below`` is the sign bit (bit 18) of the sum,
              divider of ``u_classify``                                 which bit 9 cannot change
top    94     ``row_change`` stuck at 1 in ``u_walk.row_first``         a row skip is delayed by one group while the
                                                                        emitter is stalled; skipping is optional and
                                                                        changes timing only (specification, 3.6)
top    104    ``u_walk.u_bound_gate.enable`` stuck at 1                 the bound constants are reloaded with the
                                                                        same values while the walker is busy
=====  =====  ========================================================  ==============================================

Mutants 4, 101 and 104 would cost power in silicon, since they leave a clock
gate open, but power is not judged per mutant. Checks of the gated clocks
were tried in the bench through hierarchical references and caught all
three, but the sign-off command's rules forbid a bench that reaches inside
the design, and the references do not build against the lane's netlist, so
they were taken out again.
