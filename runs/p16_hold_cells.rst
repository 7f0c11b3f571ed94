Hold cells after the tree (p16, t16a, t16d)
===========================================

Runs p12 to p14 left about 3,050 hold cells (2,413 after the tree and 635 after global routing in p14) and a
register skew of 131 ps, and the question was whether balancing gated against ungated registers would cut them.
`make hold-cells` (scripts/hold_cells.tcl) reads a tree-stage database in the tree stage's own view (clock wires on
M5, placement parasitics, constraints/flow.sdc) and sorts the hold cells by the endpoint behind them, following
inverters and buffers. It was run at 2 threads on the tree-stage database of run p16, which is the same as p14's
(runs/p14_port_hold.rst) up to that stage.

Registers
---------

Early clock arrival at the fast corner, in ps::

    REGISTERS core_clk ungated      243  early arrival mean  232.5  min  210.8  max  256.3 ps
    REGISTERS core_clk gated      13183  early arrival mean  223.7  min  190.0  max  247.5 ps
    REGISTERS sched_clk ungated      19  early arrival mean  136.7  min  130.4  max  149.4 ps
    REGISTERS sched_clk gated        78  early arrival mean  142.5  min  131.3  max  148.2 ps

Only 243 of 13,426 core_clk registers are ungated, and their mean arrival is within 9 ps of the gated ones'. The
131 ps of skew that sign-off reports is the spread over all registers, not a step between the two kinds.

Endpoints
---------

::

    HOLD cells 2413
    HOLD endpoints  1725  D gated to gated
    HOLD endpoints   443  SI gated to gated
    HOLD endpoints   348  logic input
    HOLD endpoints   156  D from a port
    HOLD endpoints   121  D ungated to gated
    HOLD endpoints    23  D gated to ungated
    HOLD direct register hops 4437, with a hold cell 1854

Most cells sit on direct hops from one register to the next, with at most an inverter between them: the engine
loop's held context (held_s2 to held_s11, 760 cells), its square, limit and innovation stages, u_ingest's skid
buffer (121) and the scan links. Each loop stage has a clock gate of its own, and the gates of adjacent stages sit
on different leaves of the trunk, so the common clock path ends about 100 ps from the root. The hops with a cell
and those without have the same spread of clock skew, -20 to +20 ps, so skew alone does not decide which hop
needs one. A typical hop at the fast corner, u_engine.u_loop.noise_r_s2[0] to noise_r_s3[0], with its cell taken out:

================================================= ==========
Item                                              ps
================================================= ==========
clock to QN, then the inverter before D           34.3
capture clock, late, less launch clock, early     64.0
of which clock reconvergence pessimism returned   -13.6
library hold time                                 5.3
hold uncertainty                                  8.0
flow margin (HOLD_SLACK_MARGIN)                   10.0
================================================= ==========

Of the 64 ps, 24 ps are skew between the two early arrivals and 40 ps are the 5% early and late derates on the
clock paths below the trunk. With zero skew the hop would still need about 15 ps, which is one HB4xp67 cell. The
cells are therefore a cost of direct register hops between stages behind separate clock gates at this margin,
uncertainty and derate, and balancing the gated and ungated registers would not remove them.

Trials
------

Both trials ran the tree stage from p16's placed database (3_place.odb) at 2 threads, with one setting changed.
t16d also ran global routing with its repair at 4 threads.

======================================== ============ =========== ============ ===========================
Trial                                    Tree cells   Setup after Route cells  Cells in all
                                                      tree (ps)
======================================== ============ =========== ============ ===========================
p16 as built                             2,413        +0.27       635          3,048
t16a: gates clustered 16 within 50 um    2,554        +0.04       not run      n/a
t16d: tree margin 5 ps, route 10 ps      1,481        +0.27       1,406        2,887 (setup +0.02 ps)
======================================== ============ =========== ============ ===========================

t16a puts more clock gates on each leaf, so that adjacent stages would share more of the clock path. It gave more
cells, since the longer leaves spread the gates' arrivals. t16d repairs hold at the tree to 5 ps and leaves the
route stage at 10 ps: it saved 161 cells (5%), because most of the cells it left out at the tree were needed once
the routes were estimated. Neither setting was taken into the flow. The hold cells stay listed as open in the README
with this cause, and a cut would need adjacent loop stages under one clock gate, which is an RTL change.

Not run: detailed routing and sign-off of either trial.
