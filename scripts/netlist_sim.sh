# Shared steps of the netlist simulations, sourced by scan_shift.sh and four_state.sh.

# CELL MODELS
# Writes the kit's cell models for the L and SL flavours of the netlist into one file.
write_cell_models() {
  local output=$1
  local kit=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
  if [ -z "${FLOW_HOME:-}" ] || [ ! -d "$kit" ]; then
    echo "the kit's Verilog models are missing (FLOW_HOME=${FLOW_HOME:-unset})"
    return 1
  fi
  local files="$kit/asap7sc7p5t_SIMPLE_RVT_TT_201020.v $kit/asap7sc7p5t_INVBUF_RVT_TT_201020.v
    $kit/asap7sc7p5t_AO_RVT_TT_201020.v $kit/asap7sc7p5t_OA_RVT_TT_201020.v $kit/asap7sc7p5t_SEQ_RVT_TT_220101.v
    $kit/empty.v"
  local file
  for file in $files; do
    if [ ! -f "$file" ]; then
      echo "cell model file $file is missing"
      return 1
    fi
  done
  mkdir -p "$(dirname "$output")"

  # scripts/cell_models.py keeps each of the kit's UDPs once, leaves out the timing gates that only specify reads,
  # turns each cone of gates into one primitive or one UDP with the cone's own table for 0, 1 and x, and gives a flop
  # output 20 ps of delay (the netlist runs without SDF, and with zero delay a flop late in the clock tree would take
  # its neighbour's new value). On the 1.1 netlist vvp shifted the chains in 120 to 151 s with these models, and in
  # about 340 s with the kit's models as written.
  # shellcheck disable=SC2086
  python3 "$(dirname "${BASH_SOURCE[0]}")/cell_models.py" "$output.new" L,SL $files || return 1
  mv "$output.new" "$output"
  if ! grep -q '^module SDFHx1_ASAP7_75t_L ' "$output"; then
    echo "the cell models in $output lack SDFHx1_ASAP7_75t_L"
    return 1
  fi
}

# DRIVEN INPUT PORTS
# Icarus never lets a cell inside the module drive an input port, so a netlist in which a cell output is wired to
# an input port simulates as if the port were clean. Other simulators and LVS see two drivers on one wire, and the
# port's own net left floating, so such a netlist is rejected here.
check_input_ports() {
  local netlist=$1
  python3 - "$netlist" <<'PYTHON'
import re, sys
outputs = {"Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L", "rd_out"}
inputs, instance, found = set(), "", []
with open(sys.argv[1]) as netlist:
    for line in netlist:
        match = re.match(r"\s*input\s+(?:\[[^]]*\]\s*)?(\S+?);", line)
        if match:
            inputs.add(match.group(1))
            continue
        match = re.match(r"\s*[A-Za-z_]\w*\s+(\S+)\s*\(", line)
        if match and not re.match(r"\s*(module|input|output|wire|assign)\b", line):
            instance = match.group(1)
        for pin, net in re.findall(r"\.(\w+)\(([^()]*)\)", line):
            if pin in outputs and re.sub(r"\[\d+\]$", "", net.strip()) in inputs:
                found.append(f"input port {net.strip()} is driven by {instance} ({pin})")
for line in found:
    print(line)
sys.exit(1 if found else 0)
PYTHON
}
