#!/bin/bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
cd "$root"
work="${CHECKS_DIR:-build/checks}/scan"
platform="${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7"
mkdir -p "$work"

selftest=0
database=build/interp/3_place.odb
while [ $# -gt 0 ]; do
  case $1 in
    --selftest) selftest=1 ;;
    *.odb) database=$1 ;;
    *)
      echo "usage: $0 [--selftest] [DATABASE.odb]"
      exit 2
      ;;
  esac
  shift
done

if [ ! -f "$database" ]; then
  echo "scan: database $database does not exist"
  exit 1
fi

# netlist of the stitched database
netlist="$work/netlist.v"
echo "write_verilog $netlist" > "$work/write_netlist.tcl"
if ! openroad -no_init -no_splash -db "$database" -exit "$work/write_netlist.tcl" > "$work/write_netlist.log" 2>&1 ||
   [ ! -s "$netlist" ]; then
  echo "scan: cannot write a netlist from $database, see $work/write_netlist.log"
  exit 1
fi

# run-time cell models; Icarus cannot parse the fakeram model's specify block
models="$work/models"
if ! bash scripts/cell_models.sh "$models" ||
   ! sed -e '/^ *specify/,/^ *endspecify/d' "$platform"/verilog/fakeram_256x128.v > "$models/fakeram_256x128.v" ||
   grep -q specify "$models/fakeram_256x128.v"; then
  echo "scan: cannot make the run-time cell models"
  exit 1
fi

# chains traced from scan_in to scan_out through buffers, inverters and the
# lockup latch
python3 - "$netlist" "$work/members.txt" "$models/seq.v" "$models/logic.v" > "$work/chains.txt" <<'EOF'
import re
import sys

netlist_file, members_file, *model_files = sys.argv[1:]
CHAINS = 8
BALANCE_PCT = 2.0

outputs = {}
for path in model_files:
    text = open(path).read()
    for name, body in re.findall(r"^module\s+(\w+)\s*\(.*?\);(.*?)^endmodule", text, re.S | re.M):
        pins = set()
        for declared in re.findall(r"^\s*output\s+([^;]+);", body, re.M):
            pins.update(pin.strip() for pin in declared.split(","))
        outputs[name] = pins

text = open(netlist_file).read()
text = re.sub(r"//[^\n]*", "", text)
net_token = r"(\\\S+\s|[\w\[\]\.']+)"

alias = {}
def find(net):
    while alias.get(net, net) != net:
        net = alias[net]
    return net

for left, right in re.findall(r"assign\s+" + net_token + r"\s*=\s*" + net_token + r"\s*;", text):
    alias[find(left.strip())] = find(right.strip())

cells = {}
drivers = {}
loads = {}
for master, name, body in re.findall(r"^\s*(\w+)\s+(\\\S+\s|\w+)\s*\((\s*\..*?)\);", text, re.S | re.M):
    if master not in outputs:
        continue
    name = name.strip()
    pins = {pin: find(net.strip()) for pin, net in re.findall(r"\.(\w+)\(\s*" + net_token + r"\s*\)", body)}
    cells[name] = (master, pins)
    for pin, net in pins.items():
        if pin in outputs[master]:
            drivers[net] = (name, pin)
        else:
            loads.setdefault(net, []).append((name, pin))

def kind(master):
    if master.startswith("SDF"):
        return "flop"
    if master.startswith("DLL"):
        return "latch"
    if re.match(r"(BUF|HB)", master):
        return "buffer"
    if master.startswith("INV"):
        return "inverter"
    return "other"

# the chain elements reached from a net through buffers and inverters, with
# the parity of the inverters passed
def reach(net, ports):
    found = []
    stack = [(net, 0)]
    seen = set()
    while stack:
        net, parity = stack.pop()
        if net in seen:
            continue
        seen.add(net)
        if net in ports:
            found.append(("port", ports[net], parity))
        for name, pin in loads.get(net, []):
            master, pins = cells[name]
            role = kind(master)
            if role == "flop" and pin == "SI":
                found.append(("flop", name, parity))
            elif role == "latch" and pin == "D":
                found.append(("latch", name, parity))
            elif role in ("buffer", "inverter") and pin == "A":
                stack.append((pins["Y"], parity ^ (role == "inverter")))
    return found

errors = []
chain_outputs = {find("scan_out[%d]" % chain): chain for chain in range(CHAINS)}
lengths = []
on_chain = set()
listing = open(members_file, "w")
for chain in range(CHAINS):
    net = find("scan_in[%d]" % chain)
    parity = 0
    members = []
    while True:
        found = reach(net, chain_outputs)
        if len(found) != 1:
            errors.append("chain %d: after %d flops, %s" % (
                chain, len(members), "no scan element reached" if not found else
                "several reached: " + ", ".join(item[1] if isinstance(item[1], str) else "scan_out[%d]" % item[1]
                                                for item in found)))
            members = None
            break
        role, item, step = found[0]
        parity ^= step
        if role == "port":
            if item != chain:
                errors.append("chain %d ends on scan_out[%d]" % (chain, item))
                members = None
            break
        if item in on_chain:
            errors.append("chain %d: %s is reached twice" % (chain, item))
            members = None
            break
        on_chain.add(item)
        master, pins = cells[item]
        if role == "flop":
            members.append(item)
            parity ^= 1
            net = pins["QN"]
        else:
            net = pins["Q"]
    if members is None:
        lengths.append(None)
        continue
    lengths.append(len(members))
    print("chain %d: %s" % (chain, " ".join(members)), file=listing)
    print("+length%d=%d +invert%d=%d" % (chain, len(members), chain, parity))
    print("chain %d: %d flops, %s, from %s to %s" % (
        chain, len(members), "inverting" if parity else "not inverting", members[0], members[-1]), file=sys.stderr)

# spare flops have their clock tied low and belong to no chain
def tied_clock(name):
    driver = drivers.get(cells[name][1].get("CLK"))
    return driver is not None and cells[driver[0]][0].startswith(("TIELO", "TIEHI"))

flops = [name for name, (master, pins) in cells.items() if master.startswith(("DFF", "SDF"))]
spares = [name for name in flops if tied_clock(name)]
if spares:
    print("%d flops with a tied clock are left out, e.g. %s" % (len(spares), ", ".join(spares[:3])), file=sys.stderr)
left_out = [name for name in flops if name not in on_chain and name not in spares]
if left_out:
    errors.append("%d of %d flops are on no chain, e.g. %s" % (len(left_out), len(flops), ", ".join(left_out[:3])))

if None not in lengths:
    spread = 100.0 * (max(lengths) - min(lengths)) / min(lengths)
    print("chains of %s flops, %d in all, spread %.2f%% of the shortest" % (
        ", ".join(map(str, lengths)), sum(lengths), spread), file=sys.stderr)
    if spread > BALANCE_PCT:
        errors.append("the chains differ by %.2f%%, above %.0f%%" % (spread, BALANCE_PCT))

for error in errors:
    print("error: " + error, file=sys.stderr)
sys.exit(1 if errors else 0)
EOF
trace=$?
if [ $trace -ne 0 ]; then
  echo "scan: FAIL, the chains of $database do not trace"
  exit 1
fi
plusargs=$(grep '^+length' "$work/chains.txt" | tr '\n' ' ')

# shift simulation; the last verdict in the log decides
simulate() {
  local name=$1
  local design=$2
  local dir="$work/$name"
  mkdir -p "$dir"
  local start=$SECONDS
  if ! iverilog -g2012 -s scan_tb -o "$dir/sim" tests/scan/scan_tb.sv "$design" macros/fakeregfile_128x64.v \
       "$models/fakeram_256x128.v" "$models/seq.v" "$models/logic.v" > "$dir/build.log" 2>&1; then
    echo "scan: $name: build failed, see $dir/build.log"
    grep -v sorry "$dir/build.log" | head -n 5
    return 1
  fi
  timeout 1800 vvp -n "$dir/sim" $plusargs > "$dir/sim.log" 2>&1
  local code=$?
  grep '^scan:' "$dir/sim.log"
  local last
  last=$(grep -E '^SCAN (PASS|FAIL)' "$dir/sim.log" | tail -n 1)
  echo "scan: $name: ${last:-no verdict, vvp exit $code} in $((SECONDS - start)) s, log $dir/sim.log"
  [ "$code" -eq 0 ] && [ "$last" = "SCAN PASS" ]
}

if [ $selftest -eq 0 ]; then
  simulate shift "$netlist"
  exit $?
fi

# self-test: the SI of a flop in the middle of chain 3 is moved to the net
# that feeds its predecessor's SI, so the chain loses a bit
damaged="$work/damaged.v"
python3 - "$netlist" "$work/members.txt" "$damaged" <<'EOF'
import re
import sys

source, members_file, target = sys.argv[1:]
text = open(source).read()
chain = open(members_file).read().splitlines()[3].split()[2:]
if len(chain) < 10:
    sys.exit("selftest: chain 3 is too short to damage")
victim = chain[len(chain) // 2]
predecessor = chain[len(chain) // 2 - 1]

def instance(name):
    ending = r"\s" if name.startswith("\\") else r"\b"
    match = re.search(r"^\s*SDF\w+\s+" + re.escape(name) + ending + r"\s*\(.*?\);", text, re.S | re.M)
    if not match:
        sys.exit("selftest: cannot find " + name)
    return match

si_pin = r"\.SI\(\s*(\\\S+\s|[\w\[\]\.']+)\s*\)"
wrong = re.search(si_pin, instance(predecessor).group(0)).group(1)
match = instance(victim)
body = re.sub(si_pin, lambda old: ".SI(" + wrong + ")", match.group(0), count=1)
open(target, "w").write(text[:match.start()] + body + text[match.end():])
print("scan: selftest moves SI of %s to %s" % (victim, wrong.strip()))
EOF
if [ $? -ne 0 ]; then
  echo "scan: selftest FAIL, cannot damage the netlist"
  exit 1
fi
if simulate selftest "$damaged"; then
  echo "scan: selftest FAIL, the damaged netlist passed"
  exit 1
fi
if ! grep -q 'scan_out is' "$work/selftest/sim.log"; then
  echo "scan: selftest FAIL, the damaged run failed, but not on a chain output"
  exit 1
fi
echo "scan: selftest PASS, the damaged netlist fails"
