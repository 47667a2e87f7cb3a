# Gloxinia-BRX

Gloxinia-BRX is the upstream burst receiver front end of a 50G PON OLT in
ASAP7. Four lanes from the ADC link PHY arrive on their own 777.6 MHz
recovered clocks, eight 6-bit samples a word. The block locks and
descrambles each lane, deskews the four on a common marker, stores the raw
words in a replay buffer, trains an FFE on each burst's preamble with
per-ONU starting taps, finds the delimiter with a soft correlator over all
32 positions and sends 4-bit soft symbols to the LDPC decoder on a 1.0 GHz
core clock at a fixed latency. The lane partition `brx_lane` is hardened
once and placed four times in an L-shaped top `gloxinia_brx` with six
replay SRAMs and one tap store SRAM.

## Status

The lane partition `brx_lane` is signed off: the whole `signoff run` in
both modes gave SIGNOFF PASS on its routed database and GDS (run 007, RTL
of commit 1a3ca62, flow of commit 764de51). The partition RTL has not
changed since.

The top `gloxinia_brx` went through its first whole sign-off runs. Run 013
(RTL of commit 476fc1f, flow of commit 1ad2842) maps the logic behind the
MAC inputs on its own, blocks the strips of the partitions' abstracts
that carry no obstruction, gives the SRAMs M5 straps of their own and
repairs hold on the extracted wires by an ECO stage on the routed
database. Its whole `signoff run` gave SIGNOFF FAIL with 23 checks passed,
lvs, drc and levels among them. It misses setup by 88.3 ps on 25 MAC input
paths and hold by 7.7 ps on two scan input paths in shift, leaves 19
router violations in the top's own blockage beside `u_lane1`, has a static
drop of 7.32% at a replay SRAM, and fails the rtl, crossings and
electrical checks (see below). Flat timing on its sign-off outputs fails
through the late clock of `u_lane2`. The block as a whole is not signed
off.

![Top level routed on its L floorplan (run 013)](doc/layout_top.png)

The RTL is frozen at commit 476fc1f. From here on an RTL change needs a
reason from a report, a review or a failing test, written in its commit.
The one change since (commit 876485b, the correlator's constant register
bits) gives its reason from the rtl check of runs 012 and 013.

The targets of the requirements are listed below against the measured
results. Figures at SS include scan flops, clock gates, 5% OCV and the
clocks' uncertainty. Placement figures are with ideal clocks.

| Target | Required | Measured | Run | State |
|---|---|---|---|---|
| Throughput | 486 words in 625 cycles | 486 | bench of 476fc1f (`workload`) | met |
| Latency over 20 resets, skew up to 6 words | one value | 788 cycles, spread 0 | bench of 476fc1f (`latency`) | met |
| Coefficient loop | at most 12 cycles | 9 | `make check-loop-count` on 476fc1f | met |
| FFE taps | 3 to 7, nearest 24,000 cells | TAPS = 6 | 001 | met |
| Partition cells | about 24,000 | 24,625 placed, 27,426 routed | 007 | met |
| Top cells | about 15,000 | 38,843 synthesized, 47,864 placed and routed, partitions left out | 013 | open: the correlator is about 15,000 |
| Partition timing, sign-off | setup and hold met | +5.0 ps setup, +7.0 ps hold | 007 | met |
| Top setup at placement, SS | core -50 ps, lane -64 ps | -34.6 ps, +111.3 ps | 013 | met |
| Top timing, sign-off | setup and hold met | -88.3 ps setup (25 ends, MAC inputs), -7.7 ps hold (shift, two ends) | 013 | open |
| Top routing | routed, no violation | 19 router violations after the ECO, in the top's blockage beside `u_lane1`; lvs and drc pass | 013 | open |
| lane_rclk skew and insertion from the pin | 80 ps, 350 ps | 21.8 ps, 244.3 ps | 007, `make clock-tree STA_LEVEL=lane` | met in the partition |
| core_clk skew and insertion | 100 ps, 600 ps | flat: 195.7 ps and 538.9 ps at SS over all 12,092 sinks; tree report with view latency: 70.8 ps and 412.2 ps | 013, `make clock-tree` | open: skew, through `u_lane2` |
| Gray pointer delay and bit skew | 700 ps, 150 ps | 179.5 ps, 46.3 ps (read pointer, SS), also in all four places flat | 007, 013, `make gray-bus` | met |
| Flat timing, both modes, SS and FF | met | setup -178.3 ps (scan_en into `u_lane2`), hold -53.1 ps at FF | 013, `make flat-timing` | open |
| Channels | at most 12 um | 11.9 um | 006, `make check-floorplan-top` | met |
| Utilization | 58% partition, 52% top | 62.0% routed, 50.2% routed | 007, 013 | open |
| SLVT share | at most 32% | 5.3% partition, 3.1% top, 4.6% flat (sign-off netlists) | 007, 013, `make slvt-share` | met |
| Mutants | 26 of 30, 14 of 20 | 30 of 30, 17 of 20 | bench of 476fc1f | met |
| Line and branch coverage | 90% | 99.50% and 97.95% | bench of 28b35bb | met, in CI |
| Static IR drop | 2% top, 1% partition | 0.30% partition; top 7.32% VDD, 6.15% VSS at a replay SRAM | 007, 013 | open at the top |
| Four-state reset simulation | no unknown control output | none in 600 cycles | `make four-state` on 476fc1f | met, in CI |

What is closed: the specification, interface and review documents, the
reference model and its cases, the RTL of both levels at full size, the
testbench (eleven runs, passing with coverage and mutants in CI), the
Murphi models (`make model`), the partition from RTL to a signed-off GDS
with its views, and the project's own scripts (flat timing, clock skew and
insertion, Gray pointer buses, SLVT share, floorplan and scan targets,
loop count, scan shift and four-state simulations), each seen to fail on a
bad input.

What is open, with the rows of `signoff/pending`, from run 013:

- The MAC input paths miss setup by 88.3 ps. Their logic takes 379 ps from
  the port, and their capturing registers are clocked 74 ps before the
  registers' mean arrival, from which the 550 ps budget counts.
- `u_lane2`'s clock pin is reached over a long wire, and its registers are
  clocked last (538.9 ps flat at SS). Flat timing fails through it on
  `scan_en` setup (-178.3 ps) and on hold from the top's issue registers
  (-53.1 ps at FF), and flat core_clk skew is 195.7 ps. `scan_en` takes
  its whole 700 ps bound at both levels, so the bound must also be shared
  out between the levels.
- Static IR drop at the top is 7.32%. Most of it lies in the M8 and M9
  mesh. The flow now draws M8 and M9 straps 1.92 um wide at a 5.84 um
  pitch, with feed points moved onto them; a PSM estimate on the run 012
  placement gives about 3.1% with them, and denser M6 and M7 straps about
  2%. No run has used the new mesh yet.
- After run 013 the correlator registers only the bits that can change
  (RTL change after freeze, commit 876485b), so that the rtl check pairs
  every register; this passed on a synthesized and floorplanned top but has
  not been through the back end.
- The rtl check fails in run 013 because synthesis removes 736 constant
  bits of the correlator's `agree_part` register, which the check then
  leaves free.
- The lane resets pass through the top as wires, and the crossing check's
  reset scheme wants a flip-flop at the partition pin (run 013). They are
  now listed under the scheme for other crossings, with the partition's
  own sign-off as the reason; no run has used that entry yet.
- The 196 lane ports reach their partition pins with no buffer, since the
  top has no rows between them, and 57 pins exceed the 320 ps slew limit.
- The router leaves 19 violations in the top's blockage beside `u_lane1`.
- Utilization misses its targets: 62.0% in the partition, 50.2% at the
  top. The parser does not flag first words closer than 60 words.
- Mutants 90, 93 and 108 of the control draw survive; each was judged
  equivalent or unobservable at the ports, and 93 only feeds pointer bits
  that are never read.

## Layout of the repository

| Path | Contents |
|---|---|
| `rtl/` | SystemVerilog of both levels, one module per file; `rtl/macros/` holds the own models of the two SRAMs |
| `tb/` | top-level testbench (eleven runs) |
| `model/` | bit-exact reference model of the core domain and its unit checks |
| `tests/cases/` | cases generated by `tests/cases/generate.py` from the model |
| `formal/` | Murphi models of the flush handshake, deskew and replay scheduler (`make model`) |
| `constraints/` | SDC of each level and mode |
| `flow/` | Yosys and OpenROAD scripts, one per stage, and the settings of each level |
| `signoff/` | sign-off configurations, the specification's limits and the pending list |
| `scripts/` | the project's own checks |
| `doc/` | specification, interface, plan review and integration notes |
| `runs/` | table of runs and a record of each run that decided something |

## Tools

The flow needs the machine's Yosys (with read_slang), OpenROAD and OpenSTA,
Verilator, Icarus Verilog, Python 3, KLayout and the ASAP7 platform under
`/opt/orfs/flow/platforms/asap7`. Sign-off is the installed `signoff`
command, and only its SIGNOFF PASS signs a level off. `make model` needs
Rumur (Debian package `rumur`), which CI does not install because the models
run outside CI.

## Use

The test command, which CI runs through `.ci/run`, is

    make test THREADS=8

It runs the model's unit checks, the testbench by `signoff run --only
lock,design,bench,mutants,coverage`, the partition flow through global
placement with its checks, `signoff run --early` on both levels, the
floorplan check and its bad-input test, the coefficient loop count and the
four-state simulation, each with its bad-input test.

The flow stages of each level are make targets, for example
`make lane-place`, `make lane-final lane-gds lane-abstract` and
`make top-place top-cts top-grt top-route top-eco top-final top-gds`, each saving a database in
`build/LEVEL/`. A stage reruns when the content of its inputs changes.
`make signoff` rebuilds both levels to GDS, runs `signoff run` on each and
then the own checks; it takes hours and runs outside CI.
