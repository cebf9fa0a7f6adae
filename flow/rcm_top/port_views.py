import gzip
import os
import re
import sys

# Run-time copy of a partition timing view for the top's own stages. A view
# written from a placed partition has an ideal clock inside. Its clk pin then
# loads the bare clock net of every partition flop (about 4 pF) and its maximum
# clock tree path is that net's delay, while its arcs count from the pin with
# no latency. A routed partition presents only its clock root buffer at the
# pin, so in such a view the pin takes that buffer's input capacitance and the
# clock tree path is set to 0, the latency that the arcs hold. Views from a
# partition with its tree take the mean clock arrival of the flops at the clk
# ports as the clock tree path, where the abstract wrote it beside the view, so
# that the top's tree balances those flops against its own.
view, kit_lib, output = sys.argv[1:4]
interface_file = re.sub(r"\.lib$", ".interface", view)
root_buffer = "BUFx12_ASAP7_75t_L"

with open(view) as stream:
    text = stream.read()

clock_pin = re.search(r'pin ?\("?clk"?\) ?\{.*?\n    \}', text, re.S)
if not clock_pin:
    sys.exit(f"{view}: no clk pin")
block = clock_pin.group(0)
minimum = re.search(r"timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(\"([-\d.]+)\"\)", block)

if minimum and float(minimum.group(1)) == 0.0:
    with gzip.open(kit_lib, "rt") if kit_lib.endswith(".gz") else open(kit_lib) as stream:
        kit = stream.read()
    cell = re.search(r"cell \(" + root_buffer + r"\) \{.*?pin \(A\) \{.*?\bcapacitance : ([\d.]+);", kit, re.S)
    if not cell:
        sys.exit(f"{kit_lib}: no input capacitance for {root_buffer}")
    capacitance = cell.group(1)
    old = re.search(r"\bcapacitance : ([\d.]+);", block).group(1)
    block = re.sub(r"\bcapacitance : [\d.]+;", f"capacitance : {capacitance};", block, count=1)
    block = re.sub(r'values\("[-\d.]+"\)', 'values("0.00000")', block)
    text = text[:clock_pin.start()] + block + text[clock_pin.end():]
    print(f"{output}: ideal clock inside, clk capacitance {old} fF replaced by {capacitance} fF ({root_buffer} input), clock tree path set to 0")
elif os.path.exists(interface_file):
    with open(interface_file) as stream:
        fields = dict(line.split(None, 1) for line in stream if line.strip())
    latency_ps = float(fields["interface_latency_ps"])
    unit = re.search(r'time_unit\s*:\s*"1(ps|ns)";', text)
    if not unit:
        sys.exit(f"{view}: no time_unit of 1ps or 1ns")
    value = latency_ps if unit.group(1) == "ps" else latency_ps / 1000.0
    parts = block.split("timing_type :")
    count = 0
    for index in range(1, len(parts)):
        if re.match(r" (min|max)_clock_tree_path;", parts[index]):
            parts[index], found = re.subn(r'values\("[-\d.]+"\)', f'values("{value:.5f}")', parts[index])
            count += found
    block = "timing_type :".join(parts)
    if count == 0:
        sys.exit(f"{view}: no clock tree path at clk")
    text = text[:clock_pin.start()] + block + text[clock_pin.end():]
    print(f"{output}: clock tree path set to the interface registers' {latency_ps:.1f} ps ({interface_file})")
else:
    print(f"{output}: copied unchanged")

with open(output, "w") as stream:
    stream.write(text)
