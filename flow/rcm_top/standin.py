import math
import re
import sys

# Interface views of rcm_port for the top floorplan, written before the placed
# partition has an abstract. Ports come from the black box that top synthesis
# read, and each arc is the partition's own share of the period, so the top is
# timed against the partition budgets rather than a layout.

rtlil_file, out_dir, width, height = sys.argv[1], sys.argv[2], float(sys.argv[3]), float(sys.argv[4])
period = 943.0

ports = []
with open(rtlil_file) as handle:
    inside = False
    for line in handle:
        if line.startswith("module "):
            inside = line.split()[1] == "\\rcm_port"
        elif inside and line.strip() == "end":
            break
        elif inside:
            match = re.match(r"\s*wire (?:width (\d+) )?(input|output) (\d+) \\(\S+)", line)
            if match:
                ports.append((int(match.group(3)), match.group(4), match.group(2), int(match.group(1) or 1)))
if not ports:
    sys.exit(f"no black box rcm_port in {rtlil_file}")
ports.sort()


def bits(name, size):
    return [name] if size == 1 else [f"{name}[{bit}]" for bit in range(size)]


size_of = {name: size for _, name, _, size in ports}
direction_of = {name: direction for _, name, direction, _ in ports}

# inside share of each port, from the partition budgets
inside_share = {"flit": 0.45, "crd": 0.55, "data": 0.40, "hdr": 0.45}


def share(name):
    return inside_share.get(name.split("_")[0], 0.50)


# pin order by edge, as the partition floorplan places them
def group(*names):
    return [pin for name in names for pin in bits(name, size_of[name])]


half = size_of["data_line"] // 2
north = [("data_line", 0, 0.01, 0.40), ("middle", group("data_valid", "data_tag", "data_ready", "clk", "hdr_valid", "hdr_slice", "hdr_msg", "hdr_credit"), 0.40, 0.60), ("data_line", half, 0.60, 0.99)]
south = [("flit_data", 0, 0.01, 0.40), ("middle", group("flit_valid", "flit_sof", "flit_slot_kind", "crd_take", "crd_valid", "crd_field"), 0.40, 0.60), ("flit_data", half, 0.60, 0.99)]
west_high = group("rst_n", "reg_rst_n", "reg_req", "reg_write", "reg_addr", "reg_wdata", "reg_ack", "reg_rdata")
west_low = group("scan_en", "scan_in", "scan_out")

places = {}


def spread(pins, edge, start, end, layer):
    pitch = 0.048
    step = (end - start) / len(pins)
    if step < 2 * pitch:
        sys.exit(f"{len(pins)} pins do not fit on {edge} between {start:.2f} and {end:.2f}")
    for index, pin in enumerate(pins):
        along = 0.012 + round((start + (index + 0.5) * step - 0.012) / pitch) * pitch
        places[pin] = (edge, along, layer)


for edge, spans in (("north", north), ("south", south)):
    for name, content, low, high in spans:
        pins = content if name == "middle" else [f"{name}[{bit}]" for bit in range(content, content + half)]
        spread(pins, edge, low * width, high * width, "M5")
spread(west_high, "west", 0.70 * height, height - 0.5, "M4")
spread(west_low, "west", 0.5, 0.30 * height, "M4")

missing = [pin for _, name, _, size in ports for pin in bits(name, size) if pin not in places]
if missing:
    sys.exit(f"pins without a place: {missing[:10]}")

# abstract
with open(f"{out_dir}/rcm_port.lef", "w") as lef:
    lef.write("VERSION 5.8 ;\nBUSBITCHARS \"[]\" ;\nDIVIDERCHAR \"/\" ;\n\n")
    lef.write(f"MACRO rcm_port\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;\n  FOREIGN rcm_port 0 0 ;\n")
    lef.write(f"  SIZE {width:.3f} BY {height:.3f} ;\n  SYMMETRY X Y ;\n")
    for pin, (edge, along, layer) in places.items():
        name = pin.split("[")[0]
        direction = direction_of[name].upper()
        if edge == "north":
            box = (along - 0.012, height - 0.192, along + 0.012, height)
        elif edge == "south":
            box = (along - 0.012, 0.0, along + 0.012, 0.192)
        else:
            box = (0.0, along - 0.012, 0.192, along + 0.012)
        use = "  USE CLOCK ;\n" if pin == "clk" else "  USE SIGNAL ;\n"
        lef.write(f"  PIN {pin}\n    DIRECTION {direction} ;\n  {use}    PORT\n      LAYER {layer} ;\n")
        lef.write("        RECT {:.3f} {:.3f} {:.3f} {:.3f} ;\n    END\n  END {}\n".format(*box, pin))

    # M6 straps on the partition grid, 5.4 um apart from the core origin
    for net, use, offset in (("VDD", "POWER", 0.54 + 0.513), ("VSS", "GROUND", 0.54 + 0.513 + 2.7)):
        lef.write(f"  PIN {net}\n    DIRECTION INOUT ;\n    USE {use} ;\n    PORT\n      LAYER M6 ;\n")
        y = offset
        while y + 0.288 < height - 0.54:
            lef.write(f"        RECT 0.540 {y:.3f} {width - 0.54:.3f} {y + 0.288:.3f} ;\n")
            y += 5.4
        lef.write(f"    END\n  END {net}\n")
    lef.write("  OBS\n")
    for layer in ("M1", "M2", "M3", "M4", "M5", "M6"):
        lef.write(f"    LAYER {layer} ;\n      RECT 0.300 0.300 {width - 0.3:.3f} {height - 0.3:.3f} ;\n")
    lef.write("  END\nEND rcm_port\n\nEND LIBRARY\n")

# timing views, one for each corner
for corner, scale in (("slow", 1.0), ("fast", 0.5)):
    with open(f"{out_dir}/rcm_port_{corner}.lib", "w") as lib:
        lib.write(f"library (rcm_port_{corner}) {{\n  delay_model : table_lookup ;\n")
        lib.write("  time_unit : \"1ps\" ;\n  voltage_unit : \"1V\" ;\n  current_unit : \"1mA\" ;\n")
        lib.write("  capacitive_load_unit (1, ff) ;\n  pulling_resistance_unit : \"1kohm\" ;\n  leakage_power_unit : \"1nW\" ;\n")
        lib.write("  nom_process : 1 ;\n  nom_voltage : 0.7 ;\n  nom_temperature : 25 ;\n")
        for _, name, direction, size in ports:
            if size > 1:
                lib.write(f"  type (bus_{name}) {{\n    base_type : array ;\n    data_type : bit ;\n")
                lib.write(f"    bit_width : {size} ;\n    bit_from : {size - 1} ;\n    bit_to : 0 ;\n    downto : true ;\n  }}\n")
        lib.write(f"  cell (rcm_port) {{\n    area : {width * height:.1f} ;\n    is_macro_cell : true ;\n    dont_touch : true ;\n")
        lib.write("    pin (VDD) {\n      direction : inout ;\n    }\n    pin (VSS) {\n      direction : inout ;\n    }\n")
        for _, name, direction, size in ports:
            opening = f"bus ({name}) {{\n      bus_type : bus_{name} ;" if size > 1 else f"pin ({name}) {{"
            lib.write(f"    {opening}\n      direction : {direction} ;\n")
            if name == "clk":
                lib.write("      clock : true ;\n      capacitance : 2.0 ;\n    }\n")
                continue
            value = share(name) * period * scale
            if direction == "input":
                lib.write("      capacitance : 1.0 ;\n")
                for kind, figure in (("setup_rising", value), ("hold_rising", 0.0)):
                    lib.write(f"      timing () {{\n        related_pin : \"clk\" ;\n        timing_type : {kind} ;\n")
                    lib.write(f"        rise_constraint (scalar) {{\n          values (\"{figure:.1f}\") ;\n        }}\n")
                    lib.write(f"        fall_constraint (scalar) {{\n          values (\"{figure:.1f}\") ;\n        }}\n      }}\n")
            else:
                lib.write("      max_capacitance : 40.0 ;\n")
                lib.write("      timing () {\n        related_pin : \"clk\" ;\n        timing_type : rising_edge ;\n")
                for kind in ("cell_rise", "cell_fall"):
                    lib.write(f"        {kind} (scalar) {{\n          values (\"{value:.1f}\") ;\n        }}\n")
                for kind in ("rise_transition", "fall_transition"):
                    lib.write(f"        {kind} (scalar) {{\n          values (\"{20.0 * scale:.1f}\") ;\n        }}\n")
                lib.write("      }\n")
            lib.write("    }\n")
        lib.write("  }\n}\n")

print(f"rcm_port stand-in {width:.3f} x {height:.3f} um, {len(places)} pins, in {out_dir}")
