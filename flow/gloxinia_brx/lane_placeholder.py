#!/usr/bin/env python3
# ============================================================================
# lane_placeholder.py   Stand-in abstract of the lane partition
# ============================================================================

"""Stand-in LEF and Liberty views of brx_lane, used until its abstract exists."""

import argparse
import re
from pathlib import Path

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------


def read_taps(package):
    text = Path(package).read_text()
    return int(re.search(r"localparam\s+int\s+TAPS\s*=\s*(\d+)", text).group(1))


def lane_ports(taps):
    window = 8 + taps - 1
    lane_side = [
        ("lane_rclk", "input", 1, "clock"),
        ("lane_rst_n", "input", 1, "lane"),
        ("lane_data", "input", 48, "lane_data"),
        ("lane_id", "input", 2, "static"),
    ]
    # North edge, west to east: issue, config, control and status, read
    # data, FFE outputs, then the clock and test pins.
    core_side = [
        ("iss_valid", "input", 1, "core_in"),
        ("iss_erase", "input", 1, "core_in"),
        ("iss_window", "input", 6 * window, "core_in"),
        ("iss_taps", "input", 8 * taps, "core_in"),
        ("cfg_amp", "input", 15, "core_in"),
        ("cfg_rel_shift", "input", 4, "core_in"),
        ("seek", "input", 1, "core_in"),
        ("target", "input", 16, "core_in"),
        ("hold_release", "input", 1, "core_in"),
        ("rd_strobe", "input", 1, "core_in"),
        ("lane_ok", "output", 1, "core_out"),
        ("mk_valid", "output", 1, "core_out"),
        ("mk_seq", "output", 16, "core_out"),
        ("hold", "output", 1, "core_out"),
        ("rd_data", "output", 48, "core_out"),
        ("rd_marker", "output", 1, "core_out"),
        ("ffe_valid", "output", 1, "core_out"),
        ("ffe_sym", "output", 32, "core_out"),
        ("ffe_grad", "output", 9 * taps, "core_out"),
        ("core_clk", "input", 1, "clock"),
        ("core_rst_n", "input", 1, "core_in"),
        ("test_mode", "input", 1, "static"),
        ("scan_en", "input", 1, "core_in"),
        ("scan_in", "input", 3, "core_in"),
        ("scan_out", "output", 3, "core_out"),
    ]
    return lane_side, core_side


def bits(ports):
    for name, direction, width, kind in ports:
        if width == 1:
            yield name, name, direction, kind, None
        else:
            for index in range(width):
                yield f"{name}[{index}]", name, direction, kind, index


# ----------------------------------------------------------------------------
# LEF
# ----------------------------------------------------------------------------

# M4 tracks run every 48 nm in y and M5 tracks every 48 nm in x, both from
# an offset of 12 nm. Pins take every fourth track.
TRACK_OFFSET = 0.012
TRACK_PITCH = 0.048
PIN_STEP = 4
PIN_DEPTH = 0.240
PIN_HALF_WIDTH = 0.012

# M6 power pins, as the partition's own straps
STRAP_WIDTH = 0.288
STRAP_PITCH = 5.4


def write_lef(path, width, height, lane_side, core_side):
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "MACRO brx_lane",
        "  CLASS BLOCK ;",
        "  ORIGIN 0 0 ;",
        "  FOREIGN brx_lane 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]

    def pin(name, direction, use, layer, rect):
        lines.extend([
            f"  PIN {name}",
            f"    DIRECTION {direction.upper()} ;",
            f"    USE {use} ;",
            "    PORT",
            f"      LAYER {layer} ;",
            "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
            "    END",
            f"  END {name}",
        ])

    # Lane pins from 2 um above the south corner, in order
    track = int((2.0 - TRACK_OFFSET) / TRACK_PITCH)
    for name, _, direction, kind, _ in bits(lane_side):
        y = TRACK_OFFSET + track * TRACK_PITCH
        use = "CLOCK" if kind == "clock" else "SIGNAL"
        pin(name, direction, use, "M4",
            (0.0, y - PIN_HALF_WIDTH, PIN_DEPTH, y + PIN_HALF_WIDTH))
        track += PIN_STEP

    # Core pins spread over the north edge
    core_bits = list(bits(core_side))
    usable_tracks = int((width - 4.0) / TRACK_PITCH)
    step = max(PIN_STEP, usable_tracks // len(core_bits))
    track = int((2.0 - TRACK_OFFSET) / TRACK_PITCH)
    for name, _, direction, kind, _ in core_bits:
        x = TRACK_OFFSET + track * TRACK_PITCH
        use = "CLOCK" if kind == "clock" else "SIGNAL"
        pin(name, direction, use, "M5",
            (x - PIN_HALF_WIDTH, height - PIN_DEPTH, x + PIN_HALF_WIDTH, height))
        track += step

    for net, use, first in (("VDD", "POWER", 0), ("VSS", "GROUND", 1)):
        lines.extend([f"  PIN {net}", "    DIRECTION INOUT ;", f"    USE {use} ;"])
        y = 1.5 + first * STRAP_PITCH / 2
        while y + STRAP_WIDTH < height - 1.0:
            lines.extend([
                "    PORT",
                "      LAYER M6 ;",
                f"        RECT 1.000 {y:.3f} {width - 1.0:.3f} {y + STRAP_WIDTH:.3f} ;",
                "    END",
            ])
            y += STRAP_PITCH
        lines.append(f"  END {net}")

    lines.extend([
        "  OBS",
        *[f"    LAYER M{level} ;\n      RECT 0.300 0.300 {width - 0.3:.3f} {height - 0.3:.3f} ;"
          for level in range(1, 7)],
        "  END",
        "END brx_lane",
        "END LIBRARY",
        "",
    ])
    Path(path).write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Liberty
# ----------------------------------------------------------------------------

# Times in ps at each corner, scaled from the slow corner. The clock-to-output
# includes about 250 ps of partition tree at SS and the setup allows 300 ps
# from pin to register less that tree.
CORNERS = {
    "SS": {"scale": 1.00, "voltage": 0.63, "temperature": 100},
    "TT": {"scale": 0.70, "voltage": 0.70, "temperature": 25},
    "FF": {"scale": 0.55, "voltage": 0.77, "temperature": 0},
}
CLOCK_TO_OUTPUT = 330.0
SETUP = 60.0
HOLD = 5.0
LANE_SETUP = -120.0
LANE_HOLD = 150.0
PIN_CAPACITANCE = 0.6


def scalar(kind, value):
    return f"        {kind} (scalar) {{ values (\"{value:.1f}\"); }}"


def constraint(related, edge, setup, hold):
    return [
        "      timing () {",
        f"        related_pin : \"{related}\";",
        f"        timing_type : setup_{edge};",
        scalar("rise_constraint", setup),
        scalar("fall_constraint", setup),
        "      }",
        "      timing () {",
        f"        related_pin : \"{related}\";",
        f"        timing_type : hold_{edge};",
        scalar("rise_constraint", hold),
        scalar("fall_constraint", hold),
        "      }",
    ]


def write_lib(path, corner, width, height, ports):
    factor = CORNERS[corner]["scale"]
    lines = [
        f"library (brx_lane_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        '  pulling_resistance_unit : "1kohm";',
        f"  nom_process : 1.0;",
        f"  nom_voltage : {CORNERS[corner]['voltage']};",
        f"  nom_temperature : {CORNERS[corner]['temperature']};",
        "  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;",
        "  slew_lower_threshold_pct_rise : 10; slew_lower_threshold_pct_fall : 10;",
        "  slew_upper_threshold_pct_rise : 90; slew_upper_threshold_pct_fall : 90;",
        "  slew_derate_from_library : 1.0;",
        "  default_max_transition : 320;",
        "  cell (brx_lane) {",
        f"    area : {width * height:.3f};",
        "    is_macro_cell : true;",
        "    dont_touch : true;",
        "    dont_use : true;",
    ]
    for name, direction, width_bits, kind in ports:
        if width_bits > 1:
            lines.append(f"    type (bus_{name}) {{ base_type : array; data_type : bit; "
                         f"bit_width : {width_bits}; bit_from : {width_bits - 1}; bit_to : 0; "
                         "downto : true; }")
        header = (f"    bus ({name}) {{\n      bus_type : bus_{name};"
                  if width_bits > 1 else f"    pin ({name}) {{")
        lines.append(header)
        lines.append(f"      direction : {direction};")
        if direction == "input":
            lines.append(f"      capacitance : {PIN_CAPACITANCE};")
        if kind == "clock":
            lines.append("      clock : true;")
        elif kind == "core_in":
            lines.extend(constraint("core_clk", "rising", SETUP * factor, HOLD * factor))
        elif kind == "lane_data":
            lines.extend(constraint("lane_rclk", "falling", LANE_SETUP * factor, LANE_HOLD * factor))
        elif kind == "lane":
            lines.extend(constraint("lane_rclk", "rising", SETUP * factor, HOLD * factor))
        elif kind == "core_out":
            lines.extend([
                "      max_capacitance : 40;",
                "      timing () {",
                '        related_pin : "core_clk";',
                "        timing_type : rising_edge;",
                scalar("cell_rise", CLOCK_TO_OUTPUT * factor),
                scalar("cell_fall", CLOCK_TO_OUTPUT * factor),
                scalar("rise_transition", 20 * factor),
                scalar("fall_transition", 20 * factor),
                "      }",
            ])
        lines.append("    }")
    lines.extend(["  }", "}", ""])
    Path(path).write_text("\n".join(lines))


# ----------------------------------------------------------------------------
# Entry
# ----------------------------------------------------------------------------


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--package", default="rtl/brx_pkg.sv")
    parser.add_argument("--width", type=float, default=82.08)
    parser.add_argument("--height", type=float, default=82.08)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    lane_side, core_side = lane_ports(read_taps(args.package))
    write_lef(out / "brx_lane.lef", args.width, args.height, lane_side, core_side)
    for corner in CORNERS:
        write_lib(out / f"brx_lane_{corner}.lib", corner, args.width, args.height,
                  lane_side + core_side)


if __name__ == "__main__":
    main()
