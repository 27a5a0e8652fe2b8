Placement of the RTL with the second review's fixes
===================================================

This run places the RTL that carries the fixes of the second design review
(O6, O7, L6, L8 and T1 in the review table), the held ring answer, the engine
datapath stages of run 4 and a new mapping target. Run 4 had shown that ABC,
asked for 941 ps, stretched every stage until it just met the period by its
own estimate, so that the wires of placement pushed every path over it.
Synthesis now maps to 650 ps. The flow's placement also lets the resizer size
the scan flops (SDFHx2 to SDFHx4), which were barred before. The run is
``make place BUILD=build/flow THREADS=6`` and took about 80 minutes, most of
it in timing-driven global placement and setup repair.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 3
     - Run 6
   * - Synthesised cells
     - 86,661
     - 91,918
   * - Cell area with scan flops (um2)
     - 11,570.7
     - 12,259.0
   * - Outline (um, square)
     - 196.56
     - 200.88
   * - Utilisation over the L at the start of placement
     - 53.79%
     - 53.61%
   * - Worst setup slack before setup repair (ps)
     - -476.1
     - -448.4
   * - Worst setup slack at SS, ideal clocks (ps)
     - -190.0
     - -96.0
   * - Total negative slack (ns)
     - -162.6
     - -22.7
   * - Violating endpoints
     - 2,170
     - 897
   * - SLVT share
     - 12.7%
     - 18.4%
   * - Global route estimate, overflow
     - 0
     - 0 (M2 44%, M3 45%)

The placement report (``06_place_timing.txt``) begins::

    worst_setup_slack_ps -96.0
    total_negative_slack_ps -22736.2
    violating_endpoints 897

and gives, by module (endpoints, worst slack in ps)::

    u_estimation_engine.u_cordic 152 -96.0
    u_estimation_engine.g_multiplier[1] 84 -89.3
    u_estimation_engine 150 -82.2
    u_estimation_engine.u_basis_generator 45 -75.4
    u_estimation_engine.g_multiplier[0] 67 -74.7
    u_estimation_engine.u_rls_update 224 -72.9
    u_estimation_engine.u_correlator 111 -60.4

The worst path is now the CORDIC, which runs two iterations a stage, from its
mode register through one stage's two adders. Next come the final add of the
shared complex multiplier, the fractional delay's sum into the aligned sample,
the Booth digits of the fourth power behind the square's carry, and the
solver's new matrix scaling. The capture control paths of run 3 (-156 ps)
are gone after the port register split.

The target of -47 ps is not met; the gap is 49 ps. One CORDIC iteration a
stage needs eight more stages, which the estimation loop does not have: the
rotation keeps 2 spare cycles and the vectoring 6, and the coefficient side 1
since the gain step moved into the loop. The multiplier's final add and the
fractional delay's output stage each need one more register, which would move
the switch sample A. These are the next RTL changes, and each needs the loop
budget in the specification to be worked again.

The SLVT share grew from 12.7% to 18.4%, because ABC maps the 650 ps target
with more SLVT cells. Not run here: clock tree, hold repair and routing,
which follow in the same build folder.

Clock tree and global route
---------------------------

The same build then went through the clock tree and global route
(``make global-route BUILD=build/flow THREADS=6``). The first attempt failed
on timing, and its cause changed the clock stage:

.. list-table::
   :header-rows: 1

   * - Figure
     - First tree
     - Second tree
   * - Worst setup slack after the tree (ps)
     - -629.3
     - -121.7
   * - Worst setup slack at global route (ps)
     - -703.9
     - -159.6
   * - Total negative slack at global route (ns)
     - -130.3
     - -115.9
   * - Worst hold slack at global route, both corners (ps)
     - 10.0
     - 11.5
   * - Global route overflow
     - 0
     - 0

In the first tree the worst path ran into a feedback bank's ``ce_in``::

    12  173.5  241.3  103.2 1203.1 ^ clkbuf_leaf_18_capture_clk/Y (BUFx8_ASAP7_75t_SL)
               312.8  105.7 1308.9 ^ u_capture_memory.u_feedback_bank_0.u_macro/clk (fakeram7_256x32)
    ...
     1    7.5  181.0  166.4 1873.3 ^ hold26050/Y (HB4xp67_ASAP7_75t_R)
                            -629.3   slack (VIOLATED)

The memory's clock pin had been hung on the nearest leaf buffer of the
capture region, 60 um away, and the wire gave that leaf 241 ps of slew and
clocked the memory about 100 ps after the flops. The hold repair, which was
allowed to break setup, then put seven HB4 delay cells on the enable path.
Every memory now gets a clock buffer of its own beside its pin, fed from the
leaf buffer's input, and the hold repair may no longer make a setup path
worse. The second tree balanced its leaves with 152 buffers (leaf means 290
to 328 ps against a target of 309 ps) and took 2,698 hold buffers at the tree
and 4 at global route.

At global route the slack is 64 ps worse than at placement with ideal
clocks, mainly from the clock skew of the balanced tree and the hold buffers.
Detailed routing of this build was not started, because it takes about two
hours and a full sign-off run could not have followed it in this session.

The own clock report on the global-route database, with parasitics estimated
from the placement (``make clock-report BUILD=build/flow
DATABASE=build/flow/5_1_global_route.odb SPEF=none``):

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - FF
   * - Insertion, flops / memories (ps)
     - 230.6 / 230.3
     - 147.4 / 141.3
   * - Skew over all core_clk sinks (ps)
     - 97.2, fail
     - 63.5, pass
   * - Gate spread (ps)
     - 0.0
     - 0.0

Skew fell from 138.0 ps (run 5, same estimate, unbalanced) to 97.2 ps at SS.
What remains is inside the capture (133 to 223 ps), log and control regions,
whose flops on one leaf spread over long wires, so balancing leaf means does
not reach them. The next step is a smaller cluster diameter for those three
subtrees.
