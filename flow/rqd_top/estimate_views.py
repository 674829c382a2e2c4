#!/usr/bin/env python3
"""Estimated LEF and Liberty views of a partition, for the top until the partition is placed.

Outline and pins follow the partition's own floorplan scripts and the timing figures are
guesses for a registered boundary, so every result that rests on them is an estimate.
"""

import argparse
import json
import pathlib

# Outlines in um and pin rows as the partitions' own pin scripts lay them out: each row
# starts at a height (um from the south edge) and runs north, one pin every four M4 tracks.
PLANS = {
    "rqd_lane": {
        "size": (87.264, 116.64),
        "rows": [
            ("east", 3.0, ["upd_data", "upd_valid", "upd_credit"]),
            ("east", 24.2, ["busy", "ready", "unexpected"]),
            ("east", 25.8, ["clk"]),
            ("east", 27.0, ["rst_n", "msg_valid", "msg_data"]),
            ("east", 36.5, ["scan_en", "scan_in", "scan_out"]),
        ],
    },
    "rqd_decider": {
        "size": (47.52, 106.38),
        "rows": [
            ("west", 46.24, ["upd_valid", "upd_data", "upd_credit"]),
            ("west", 42.24, ["clk"]),
            ("west", 38.24, ["rst_n", "scan_en", "scan_in", "scan_out"]),
            ("east", 47.24, ["act_valid", "act_data", "act_credit", "busy", "credit_error"]),
            ("east", 67.44, ["cfg_valid", "cfg_addr", "cfg_data"]),
        ],
    },
}
PIN_PITCH = 4 * 0.048
PIN_LAYER = "M4"

# track grid of the kit (offset, pitch) for pin centres
TRACKS = {"M4": (0.012, 0.048)}
PIN_WIDTH = {"M4": 0.024}
PIN_DEPTH = 0.24

# supply straps on M5 across the whole height
STRAP_PITCH = 10.8
STRAP_WIDTH = 0.48

# boundary timing in ps and fF: slow corner, then fast corner
TIMING = {
    "slow": {"clock_to_out": 110.0, "drive": 1.2, "slew": 20.0, "slew_drive": 2.4,
             "setup": 35.0, "hold": 5.0, "voltage": 0.63, "temperature": 100.0},
    "fast": {"clock_to_out": 55.0, "drive": 0.6, "slew": 10.0, "slew_drive": 1.2,
             "setup": 15.0, "hold": 5.0, "voltage": 0.77, "temperature": 25.0},
}
INPUT_CAP = 1.5
CLOCK_CAP = 2.0
LOADS = [1.0, 10.0, 40.0, 100.0]


def read_ports(netlist, module):
    ports = json.loads(pathlib.Path(netlist).read_text())["modules"][module]["ports"]
    return {name: (value["direction"], len(value["bits"])) for name, value in ports.items()}


def snap(value, layer):
    offset, pitch = TRACKS[layer]
    return round((value - offset) / pitch) * pitch + offset


def bits(name, width):
    if width == 1:
        return [name]
    return [f"{name}[{index}]" for index in range(width)]


def pin_shapes(plan, ports):
    width, _ = plan["size"]
    half = PIN_WIDTH[PIN_LAYER] / 2
    shapes = {}
    for edge, start, names in plan["rows"]:
        pins = [bit for name in names for bit in bits(name, ports[name][1])]
        for index, pin in enumerate(pins):
            centre = snap(start + index * PIN_PITCH, PIN_LAYER)
            if edge == "east":
                rect = (width - PIN_DEPTH, centre - half, width, centre + half)
            else:
                rect = (0.0, centre - half, PIN_DEPTH, centre + half)
            shapes[pin] = (PIN_LAYER, rect)
    return shapes


def write_lef(path, module, plan, ports):
    width, height = plan["size"]
    shapes = pin_shapes(plan, ports)
    lines = [
        "VERSION 5.8 ;", 'BUSBITCHARS "[]" ;', 'DIVIDERCHAR "/" ;', "",
        f"MACRO {module}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {module} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {width:.3f} BY {height:.3f} ;",
        "  SYMMETRY X Y ;",
    ]
    for name, (direction, width_bits) in ports.items():
        use = "CLOCK" if name == "clk" else "SIGNAL"
        for pin in bits(name, width_bits):
            layer, rect = shapes[pin]
            lines += [
                f"  PIN {pin}",
                f"    DIRECTION {direction.upper()} ;",
                f"    USE {use} ;",
                "    PORT",
                f"      LAYER {layer} ;",
                "        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;".format(*rect),
                "    END",
                f"  END {pin}",
            ]
    for index, net in enumerate(("VDD", "VSS")):
        lines += [f"  PIN {net}", "    DIRECTION INOUT ;",
                  f"    USE {'POWER' if net == 'VDD' else 'GROUND'} ;"]
        x = STRAP_PITCH / 2 + index * STRAP_PITCH / 2
        while x + STRAP_WIDTH < width:
            lines += ["    PORT", "      LAYER M5 ;",
                      f"        RECT {x:.3f} 1.000 {x + STRAP_WIDTH:.3f} {height - 1.0:.3f} ;",
                      "    END"]
            x += STRAP_PITCH
        lines.append(f"  END {net}")
    # Obstructions stop short of the pin edges so that the top can reach every pin.
    keep = 2 * PIN_DEPTH
    lines.append("  OBS")
    for layer in ("M1", "M2", "M3", "M4", "M5"):
        low_x, low_y, high_x, high_y = keep, keep, width - keep, height - keep
        lines += [f"    LAYER {layer} ;",
                  f"      RECT {low_x:.3f} {low_y:.3f} {high_x:.3f} {high_y:.3f} ;"]
    lines += ["  END", f"END {module}", "", "END LIBRARY", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def table(values):
    joined = ", ".join(f"{value:.2f}" for value in values)
    return f'values ("{joined}");'


def write_lib(path, module, plan, ports, corner):
    figures = TIMING[corner]
    width, height = plan["size"]
    loads = ", ".join(f"{load:.1f}" for load in LOADS)
    lines = [
        f"library ({module}_{corner}) {{",
        "  delay_model : table_lookup;",
        '  time_unit : "1ps";',
        '  voltage_unit : "1V";',
        '  current_unit : "1mA";',
        '  pulling_resistance_unit : "1kohm";',
        '  leakage_power_unit : "1nW";',
        "  capacitive_load_unit (1, ff);",
        f"  nom_voltage : {figures['voltage']};",
        f"  nom_temperature : {figures['temperature']};",
        "  nom_process : 1;",
        "  slew_lower_threshold_pct_rise : 10; slew_upper_threshold_pct_rise : 90;",
        "  slew_lower_threshold_pct_fall : 10; slew_upper_threshold_pct_fall : 90;",
        "  input_threshold_pct_rise : 50; input_threshold_pct_fall : 50;",
        "  output_threshold_pct_rise : 50; output_threshold_pct_fall : 50;",
        "  lu_table_template (load_table) {",
        "    variable_1 : total_output_net_capacitance;",
        f'    index_1 ("{loads}");',
        "  }",
        f"  cell ({module}) {{",
        f"    area : {width * height:.2f};",
        "    dont_touch : true;",
        "    dont_use : true;",
        "    pg_pin (VDD) { pg_type : primary_power; voltage_name : VDD; }",
        "    pg_pin (VSS) { pg_type : primary_ground; voltage_name : VSS; }",
    ]
    delays = [figures["clock_to_out"] + figures["drive"] * load for load in LOADS]
    slews = [figures["slew"] + figures["slew_drive"] * load for load in LOADS]
    for name, (direction, width_bits) in ports.items():
        if width_bits > 1:
            lines += [f"    bus ({name}) {{", f"      bus_type : {module}_{name}_bus;"]
        else:
            lines.append(f"    pin ({name}) {{")
        lines += [f"      direction : {direction};",
                  "      related_power_pin : VDD;", "      related_ground_pin : VSS;"]
        if name == "clk":
            lines += ["      clock : true;", f"      capacitance : {CLOCK_CAP};"]
        elif direction == "input":
            lines += [f"      capacitance : {INPUT_CAP};"]
            for kind in ("setup", "hold"):
                value = figures[kind]
                lines += [
                    "      timing () {",
                    "        related_pin : \"clk\";",
                    f"        timing_type : {kind}_rising;",
                    f'        rise_constraint (scalar) {{ values ("{value:.2f}"); }}',
                    f'        fall_constraint (scalar) {{ values ("{value:.2f}"); }}',
                    "      }",
                ]
        else:
            lines += [
                "      max_capacitance : 100.0;",
                "      timing () {",
                "        related_pin : \"clk\";",
                "        timing_type : rising_edge;",
                f"        cell_rise (load_table) {{ {table(delays)} }}",
                f"        cell_fall (load_table) {{ {table(delays)} }}",
                f"        rise_transition (load_table) {{ {table(slews)} }}",
                f"        fall_transition (load_table) {{ {table(slews)} }}",
                "      }",
            ]
        lines.append("    }")
    lines += ["  }"]
    buses = [(name, width_bits) for name, (_, width_bits) in ports.items() if width_bits > 1]
    header = []
    for name, width_bits in buses:
        header += [
            f"  type ({module}_{name}_bus) {{",
            "    base_type : array;", "    data_type : bit;",
            f"    bit_width : {width_bits};", f"    bit_from : {width_bits - 1};", "    bit_to : 0;",
            "    downto : true;", "  }",
        ]
    cell_start = lines.index(f"  cell ({module}) {{")
    lines[cell_start:cell_start] = header
    lines += ["}", ""]
    pathlib.Path(path).write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True, help="Yosys JSON with the partition's ports")
    parser.add_argument("--module", required=True, choices=sorted(PLANS))
    parser.add_argument("--out", required=True, help="folder for NAME.lef, NAME_slow.lib and NAME_fast.lib")
    arguments = parser.parse_args()

    plan = PLANS[arguments.module]
    ports = read_ports(arguments.netlist, arguments.module)
    out = pathlib.Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    write_lef(out / f"{arguments.module}.lef", arguments.module, plan, ports)
    for corner in TIMING:
        write_lib(out / f"{arguments.module}_{corner}.lib", arguments.module, plan, ports, corner)


if __name__ == "__main__":
    main()
