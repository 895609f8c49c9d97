# rmsc

rmsc is the RGBW guided-filter remosaic engine of an automotive low-light
image sensor (1920 x 1280, 60 frames/s), implemented in IHP SG13G2 at
103 MHz. It takes the 4x4 RGBW mosaic from the column readout at two 12-bit
pixels per clock, interpolates a full-resolution white plane, fits a gain
and offset per colour over an 8 x 8 pixel window around every quad corner,
and sends an RGGB Bayer mosaic and the white plane to the CSI-2 formatter at
two pixels per clock. It is one flat block of about 41,500 standard cells and
nine single-port SRAMs, with an AXI4-Lite register port, full scan and clock
gating.

![Placed block](runs/placed_layout.png)

The picture shows the placed database of run place-q2: the macro stacks on
the west and east sides, each macro's pins facing south into its own
channel, and the logic in the centre column.

## Status

The block is **not signed off**. The RTL, testbench, constraints and flow
through placement are done and pass their checks. A first pass to GDS
(run route-q2-a) passed 20 of sign-off's checks, DRC and LVS among them,
and failed 10, most of them through one flow fault on the forwarded clock
port; the open items and their causes stand in `signoff/pending`. The
figures below come from the RTL of commit 7a3a6f2 and the flow of commit
2000df2, from the runs named (*rmsc Runs*).

| Target | Requirement | Measured | Run |
|---|---|---|---|
| Setup, slow corner, OCV | met at 103 MHz (9.708 ns) | -0.087 ns placed; -1.204 ns routed and extracted | place-q2; route-q2-a |
| Hold, 40 ps uncertainty | met at slow and fast | -0.311 ns func, -0.313 ns shift (slow); -0.172 ns (fast) | route-q2-a |
| Throughput | 206 Mpixel/s | 206.02 Mpixel/s | signoff bench, workload |
| Latency | at most 30 clocks | 27 clocks, the same for every pair | signoff bench, workload |
| Max transition, core nets | 1.2 ns (A) | repaired to 1.0 ns in the flow; SRAM pins over their own limits | route-q2-a |
| Outline | 3:2, 53% starting utilization | 2,596.80 x 1,731.24 um die, 52.97% | place-q2 |
| Global-route overflow | none in any macro channel | 0 | place-q2 |
| Cells | planned 31,000 (corrected to 41,500) | 41,503 at DIV_QBITS = 2 | size sweep |
| Static IR drop | 2% of the block's 3% | not measured (workload fails on the final netlist) | route-q2-a |
| DRC, LVS | clean, no waiver | both pass (SRAMs as the kit's black boxes) | route-q2-a |
| Antennas | clean | 8 nets over ratio 200 | route-q2-a |
| Testbench on RTL | every run passes | 14 of 14 items | signoff bench |
| Coverage, mutants | 90%; 26 of 30 and 14 of 20 | passed; 27 of 30 and 19 of 20 | signoff coverage, mutants |
| Constraints | sdc, constrained, exceptions | pass, placed and routed | signoff --early; route-q2-a |

Closed: the specification and its review table, the bit-exact model, the
RTL of every unit (latency 27 clocks, DIV_QBITS = 2), the self-checking
testbench with coverage and mutants, the four-state and scan flush checks,
constraints for the `func` and `shift` modes, and the flow through
placement with scan chains stitched. Open: the forwarded clock's port net
after the clock tree, SRAM pin slew and load, setup and hold after routing,
antennas, power and IR drop, the recorded whole run, the stepping B ECO and
the hand-off views.

## Documents

The documents in `doc/` are *rmsc Specification* (function, arithmetic,
stream timing, errors, clocks and resets, memories, units, size, floorplan
and timing budget), *rmsc Interface* (ports, registers, AXI4-Lite protocol
and reset behaviour), *rmsc Integration Notes* (placement, pin order,
clocks, input rules, port budgets, power and test) and *rmsc Design Review*
(the review findings and their cover). *rmsc Runs* in `runs/` holds the
table of runs and their records.

## Tools

The project needs these tools on the PATH: `signoff` (the sign-off
command), `yosys` (with `read_slang`), `openroad`, `sta`, `verilator`,
`iverilog`, `klayout` and `python3`, and the IHP SG13G2 kit in
`$PDK_ROOT` (default `/opt/pdk`). `.ci/run` installs `make` and `rsync`
from Debian where they are missing.

## Use

The test command, which CI runs through `.ci/run`, is:

    make ci

It runs the model's unit tests and the vector check, the unit benches of
the register file and the solver lanes, a four-state Icarus simulation in
which no control output may be unknown after reset (and which must fail
when the block is never reset), `signoff run` for the lock, design,
bench, coverage and mutants, the flow through global placement and scan
stitching with its floorplan and scan check (and that check's own failure
on a rotated macro), a flush of every scan chain of the stitched netlist in
Icarus (and its failure on a chain broken at one flip-flop), and
`signoff run --early` on the placed database.
It took 7.6 minutes from a clean checkout on 8 threads.

Other targets:

| Command | Result |
|---|---|
| `make synth DIV_QBITS=N` | synthesis and cells per unit (N = 2, 3, 4) |
| `make place` | placed database `build/rmsc/placed.odb` with its reports |
| `make early` | `signoff run --early` on the placed database |
| `make final` | clock tree, routing, fill and GDS in `build/rmsc/final/` |
| `make signoff` | `make final`, then the whole `signoff run` |
| `python3 tests/gen_cases.py` | test frames and expected outputs in `tests/cases/` |
| `python3 model/accuracy.py` | model accuracy against a real-valued filter |

`build/` is created on first use; it may be a link to a cache folder.
