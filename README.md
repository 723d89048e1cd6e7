# rohcd

rohcd is the uplink ROHC header decompressor of a base-station user-plane chip. It takes deciphered
ROHC packets (RFC 3095 profiles RTP/UDP/IPv4 and UDP/IPv4, large CIDs) on a 256-bit AXI4-Stream,
restores their headers from 1,024 per-flow contexts and sends the rebuilt packets in arrival order on
a 512-bit AXI4-Stream. ACK, NACK and STATIC-NACK records go back to the downlink compressor, and
configuration, counters and memory BIST are reached through a register ring on its own 125 MHz clock.
The block is four identical lane partitions (`rohcd_lane`, 256 contexts and three context SRAMs each)
and a top (`rohcd`: ingress, payload buffer, tag FIFO, row buses, egress, feedback builder, ring),
built in ASAP7 at 800 MHz with the project's own Yosys and OpenROAD flow.

![rohcd after its clock tree, supply grid hidden (run 10)](runs/pictures/rohcd_cts.png)

The block after its clock tree: the four lanes in a 2 x 2 array around the central and clock
channels, the two payload SRAMs and the tag FIFO on the east side, ingress pins on the west edge and
egress pins on the east edge.

**Status: not signed off.** The RTL, the specification, both benches and the protocol models are in
place. The lane is routed to GDS by `make`, and its first full `signoff` run (run 11) passes the
bench, coverage, mutants, equivalence, crossings, LVS, DRC, gate-level simulation, power and IR
checks. Still open there: setup (-32.9 ps at SS), hold in shift mode (-28.8 ps), slew on 32 pins, port
register skew, one router marker, 157 registers whose next state differs from the RTL in gate-level
simulation, and constant outputs without a written reason. The top has its clock tree (-264.4 ps at
SS), but its global route overflows around the payload and egress paths, so it has no route, no GDS
and no `signoff` run. Every miss stands in `signoff/pending` with its figure.

## Targets and results

| Target | Specification | Measured | Run, commit |
|---|---|---|---|
| Lane header rate | one header every 4 cycles | 4.00 cycles (first pass), 8.00 in a repair storm with 2 decoders | lane bench `back_to_back`, `storm_workload`; `make ci` in a clean clone at 7423fdd |
| Block packet rate, 64-byte packets | one every 2 cycles | 2.000 cycles in a repair storm on all lanes | top bench `workload`; `make ci` at 7423fdd |
| First ingress beat to first egress beat | at most 24 cycles | 16 (first pass), 20 (second pass); 37 behind a TS_SCALED division (open) | top bench `workload`, `latency`; `make ci` at 7423fdd |
| Lane cells (planned 24,000, ceiling 48,000) | nearest 24,000 by `NUM_DECODERS` | 30,060 synthesized with `NUM_DECODERS` = 2; 39,189 routed | runs 02, 08, 11 |
| Top's own cells (planned 14,000, ceiling 28,000) | | 20,186 synthesized; 46,397 after the clock tree, 5,597 of them hold buffers | runs 05, 10 |
| Core clock | 800 MHz at SS with 5% OCV, 35 ps setup uncertainty | lane routed: -32.9 ps in `signoff` (119 endpoints), +10.3 ps in the flow's own report; top after its clock tree -264.4 ps (TNS -1,889 ps) | run 11 (signoff on 08e12a9), run 10 (dc717d7) |
| Hold at FF | 8 ps uncertainty | lane routed: func met in `signoff`, shift -28.8 ps from `scan_en`; -28.6 ps at the static SRAM in the flow's own report; top +8.9 ps after its clock tree | run 11 (08e12a9), run 10 (dc717d7) |
| Partition utilization | 54% | 53.9% after placement, 60.8% routed | runs 08, 11 |
| Aspect ratio | block at most 1.3, partition at most 2 | block 1.08 (318.33 x 343.17 um), lane 1.27 (102.168 x 129.6 um) | runs 08, 13 |
| Top channels | at most 12 um | central 11.95 um, clock channel 6.0 um | run 10 |
| SLVT share | at most 35% | lane 2.1% routed, top 1.1% after the clock tree | runs 11, 10 |
| Clock insertion and skew | 500 to 600 ps flat, skew 100 ps | lane alone: registers balanced at 343 to 400 ps (late, SS); top's registers at 665 to 800 ps; not measured flat | runs 11, 10 |
| Global-route congestion (review DR10) | every strip and channel routable | south strip 62%, central channel 97% of its fullest cut; the east region and the lanes overflow | run 10 |
| Static IR drop | 3% at 1.25 times storm power (1.9% top, 0.5% lane) | lane 0.11% VDD, 0.10% VSS at 17.6 mW storm power (estimate, SRAM power from the specification); top not routed, a trial on the placed top read 1.85% at 0.1 activity (estimate) | run 11 (08e12a9); `doc/grid.rst` |
| Memory BIST, all 15 SRAMs | passes | passes in RTL simulation and on placed netlists; the top's final netlist is not built | `make netlist-bist-top` on placed netlists, e657814 |
| Scan shift through every chain | passes | all 48 chains shift on placed netlists once a leftover tie-off buffer was removed, which `flow/scan.tcl` now does; not yet run on the lane's final netlist | `make netlist-scan-lane`, `netlist-scan-top` on placed netlists, e657814 |
| Coverage and mutants | 90% lines and branches; 85% and 70% of mutants | pass at both levels; the top's draw leaves the lane modules to the lane's own run | `make ci` at 7423fdd |

Figures that rest on the kit's abstract SRAM models (typical-only Liberty, fake layouts) are estimates.

## What you need

- `signoff` (the installed sign-off command; `signoff help`), which judges every level. Only its
  SIGNOFF PASS is a sign-off.
- Yosys with read_slang, OpenROAD and OpenSTA, Verilator, Icarus Verilog, KLayout, Python 3.11.
- The ASAP7 platform of OpenROAD-flow-scripts at `$FLOW_HOME` (default `/opt/orfs/flow`), read where
  it lies.
- rumur (Debian package `rumur`) for `make model`, which runs outside CI.

## Use

The test command, which `.ci/run` calls:

    make ci

It runs `signoff`'s lock, design, bench, coverage and mutant checks at both levels, takes the lane
through global placement and holds it to the floorplan and scan targets, runs `signoff run --early` on
the placed lane and the synthesized top, and runs the four-state and SLVT scripts with their
self-tests.

Other targets: `make lane-place`, `make top-place` (and `-synth`, `-floorplan`, `-pdn`, `-scan`, `-cts`,
`-route`, `-eco`, `-final` for either level), `make lane-views`, `make model`. A stage runs again only
when the content of its inputs changes. The lane is finished from its timing ECO (`flow/eco.tcl`: port
register clock skew, slew, setup and hold on the extracted layout, then a full detailed route), and the top
from its routed database. Build results go to `build/`. The top is built on the routed lane's
views; `LANE_VIEW_STAGE=cts` starts it on the lane's clock-tree views instead.

`make signoff` rebuilds both levels to GDS, runs `signoff` on the lane and then on the top, and then
the project's own checks of what `signoff` does not measure: flat timing and flat clock insertion
across the hierarchy, the SLVT share, the floorplan and scan targets, the four-state run, the scan
shift and memory BIST simulations of the final netlists (`make netlist-sim`), the bump map against the
drawn grid (`make bumps-check`) and the IR drop of each lane instance per rail (`make ir-instances`).
Every check runs to its verdict, and the target fails if any failed. It takes hours and runs outside
CI.

## Repository

| Folder | Contents |
|---|---|
| `doc/` | specification (`plan.rst`), interface, integration notes, test plan, design review |
| `rtl/` | `common/` wrappers and package, `lane/` the partition, `top/` the top |
| `tb/` | top and lane benches, simulation models of the kit macros, the four-state bench |
| `model/` | Python reference model and the generators of the bench vectors |
| `model_check/` | Murphi models of the message exchange and the lane pipeline |
| `tests/cases/` | bench vectors and self-test inputs written by the project's generators |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and `flow/sdc/` by mode |
| `scripts/` | the project's checking scripts |
| `signoff/` | `signoff` configurations, the locked limits and the pending list |
| `designs/` | the design descriptions that `signoff` reads |
| `runs/` | run table, run records and layout pictures |
