ECO trials for release 1.2
==========================

Release 1.2 recovers hold delay cells of release 1.1 as a second ECO on the routed 1.1
database (run 11's build), with the same function. The stage (``make eco2-layout``) orders
the scan chains anew from the layout's clock arrivals at FF (``scripts/scan_order.py``),
relinks every scan input to the flop ahead of it in the new order, sweeps the delay cells that
no longer drive anything, removes hold cells whose loads keep their margin without them,
repairs hold where an end falls under its margin, and then checks setup and the electrical
limits at the slow corner. These trials ran on the same 1.1 database and decided the stage's
settings; each took one to four minutes to GDS with eight threads.

.. list-table::
   :header-rows: 1

   * - Trial
     - Change
     - Delay cells left (hold cells)
     - Cells added / removed / moved
     - Sign-off check on the trial
   * - 1
     - one session of both corners; any delay cell judged by the flow's hold at 5 ps
     - 2,713 (not counted)
     - 17 / 10,839 / 2
     - slack: setup +31.2 ps, hold +4.0 ps; frozen: logic fails on 18,810 registers
   * - 2
     - hold work in a session of the fast corner alone; only hold cells removed, port path
       cells at 15 ps, internal ones at 5 ps
     - 2,994 (1,163)
     - 30 / 10,570 / 1
     - slack: setup +34.2 ps, hold +3.6 ps; electrical passes; frozen: one exception matches
       no change
   * - 3
     - margins from trial 2's measured flow error: 8 ps internal, 19 ps at ports
     - 3,138 (about 1,310)
     - 54 / 10,452 / 0
     - hand-off models: ``hw_addr`` clock to output +146 ps at SS
   * - 4
     - chains run through windows of 20 um; buffers on scan links over 30 um
     - 3,190 (1,365)
     - 127 / 10,452 / 0
     - a clean rebuild gave another scan order; its whole sign-off run was stopped
   * - release
     - trial 4 with ties in the scan order broken by name
     - 3,188 (1,363)
     - 125 / 10,452 / 0
     - run 12

Trial 1
-------

The edits first left setup at -68.2 ps in the flow. Among the delay cells removed by hold
slack alone was ``load_slew9429``, a slew buffer that the 1.0 flow had sized to a delay cell,
and without it a full adder on the gearbox's allocation path drove a long wire (228.7 ps).
Setup repair brought the flow back to +19.0 ps. Since then only cells that hold repair named
``hold*`` are candidates (the diagnosis lists the 1,823 others). Sign-off's ``slack`` check on
the trial read +31.2 ps setup and +4.0 ps hold, the worst at a staging macro's write data pin.

Sign-off's ``frozen`` check failed the ``logic`` item on 18,810 registers (``its cell or an
input differs``). It compares every input of every register, the scan input too, through
buffers and inverter pairs, and the new order gives most scan inputs another flop. The stage
now lists each register whose scan source changed, and ``scripts/eco_frozen.py`` writes them
as exceptions with that reason. The equivalence checks hold the scan enable low, where the scan
inputs select nothing, and the scan shift simulation tests the new chains.

Trial 2
-------

The hold work moved to a session of the fast corner alone, as sign-off times it. Its first
attempt timed the shift mode alone, since the first scene that is defined replaces the default
one and the functional mode had none; the stage now defines the functional scene first. Port
path cells were judged at 15 ps, internal ones at 5 ps.

Against sign-off's own per-endpoint hold of the same layout (``scripts/compare_hold.py``,
endpoints under 30 ps at sign-off), the flow read:

.. list-table::
   :header-rows: 1

   * - Mode, class
     - Endpoints
     - Median
     - 99%
     - Largest
   * - func, port
     - 202
     - -2.02 ps
     - -0.35 ps
     - 0.00 ps
   * - func, internal
     - 17,418
     - +0.77 ps
     - +2.81 ps
     - +7.07 ps
   * - shift, port
     - 315
     - +7.15 ps
     - +8.51 ps
     - +8.82 ps
   * - shift, internal
     - 17,332
     - +0.77 ps
     - +2.68 ps
     - +7.08 ps

On 1.1 itself, with sign-off's parasitics read, the same session had differed by at most
0.80 ps on internal endpoints, so the larger errors come from the nets that the ECO routed
and the router extracted. The margins of the next trials cover the largest error: 8 ps on
internal paths (0 ps plus 7.1 ps) and 19 ps on port paths (10 ps plus 8.8 ps).

The ``frozen`` check passed the logic item with the listed registers but failed ``listed``:
``u_place.u_host_port.hw_addr[48]`` matched no change. Its old scan source came through an
inverter pair, which the check takes as the same source; the stage now follows inverters too.
The check took 2,374 s with 29,363 exceptions.

Trial 3
-------

With the wider margins 10,452 cells went and 54 came. The hand-off models showed the cost of
the greedy order's long links: the chain left scattered flops for its end, and one link ran
124 um from ``hw_addr[12]``, whose output then drove the port 146 ps later at SS. The order now
runs each chain through windows of its flops 20 um wide, out along the lower half of its rows
and back along the upper half, and a link over 30 um gets a buffer beside the flop ahead. The
windows leave 189 links short of the margin instead of about 20, each mended by one hold cell,
and cut the longest link from 357 um to 60 um in five of the six core chains. The sixth ends
with a 158 um link to its last flop, which stays as released, and the ``clk_div2`` chain
crosses twice between its flops at the south and the north edge; those links get buffers. The setup stage's limit
check had also read an empty report, since the report command prints and returns nothing, so
slew repair did not run on this trial; the stage now captures the report.

Trial 4
-------

With the windows and the link buffers the stage gave 3,190 delay cells, and the hand-off
models moved by less than 100 ps on every output. Its whole sign-off run was started, but a
build of the same commit from a clean checkout gave another scan order (18,797 relinked inputs
against 18,803): the greedy order broke ties between equally near flops by the iteration
order of a Python set, which depends on the process's string hashing. The run was stopped,
ties now go by flop name, two processes gave the same order, and run 12 was built from a
clean checkout with that order. A second build of its 1.2 stage gave the same database.
