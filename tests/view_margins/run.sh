#!/usr/bin/env bash
# ==============================================================================
# run.sh
# Lane view margins: a view patched by scripts/view_margins.py must give a
# top the same slack as the derated block itself, and the patcher must
# refuse bad input
# ==============================================================================

set -uo pipefail
cd "$(dirname "$0")/../.."

work=${WORK:-build/view_margins}
rm -rf "$work"
mkdir -p "$work"
lib=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# A small block: ten buffers into a flop behind three clock buffers, and a
# bus that meets them at an AND gate
python3 - "$work/block.v" <<'PY'
import sys
lines = ["module block(clk, d, e, q);", "input clk, d; input [1:0] e; output q;", "wire c1, c2, c3, x;"]
lines.append("wire " + ", ".join(f"n{i}" for i in range(1, 11)) + ";")
previous = "d"
for i in range(1, 11):
    lines.append(f"BUFx2_ASAP7_75t_L u{i} (.A({previous}), .Y(n{i}));")
    previous = f"n{i}"
lines += ["BUFx4_ASAP7_75t_L k1 (.A(clk), .Y(c1));", "BUFx4_ASAP7_75t_L k2 (.A(c1), .Y(c2));",
          "BUFx4_ASAP7_75t_L k3 (.A(c2), .Y(c3));",
          "AND3x1_ASAP7_75t_L a (.A(n10), .B(e[0]), .C(e[1]), .Y(x));",
          "DFFHQNx1_ASAP7_75t_L f (.D(x), .CLK(c3), .QN(q));", "endmodule"]
open(sys.argv[1], "w").write("\n".join(lines) + "\n")
PY
cat > "$work/wrapper.v" <<'EOF2'
module wrapper(clk, d, e, q);
input clk, d; input [1:0] e; output q;
block u (.clk(clk), .d(d), .e(e), .q(q));
endmodule
EOF2

libs="$lib/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz"
constraints='
set_units -time ps
create_clock -name clk -period 900 [get_ports clk]
set_propagated_clock [all_clocks]
set_input_delay -clock clk 0 [get_ports {d e*}]
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay
proc report_ports {} {
    foreach port {d e[0] e[1]} {
        foreach kind {max min} {
            set path_end [find_timing_paths -from [get_ports $port] -path_delay $kind]
            puts [format "SLACK %s %s %.3f" $port $kind [get_property $path_end slack]]
        }
    }
}'

# The block, flat: its slacks, its view and the view's margins
cat > "$work/block.tcl" <<EOF2
namespace eval utl { proc error {tool id message} { error "\$tool-\$id \$message" } }
foreach file {$libs} { read_liberty \$file }
read_verilog $work/block.v
link_design block
$constraints
report_ports
write_timing_model -library_name block -cell_name block $work/block.lib
source flow/view_margins.tcl
puts "PORTS [write_view_margins clk {} $work/block.margins]"
EOF2
sta -no_splash -exit "$work/block.tcl" > "$work/block.log" 2>&1 || { tail "$work/block.log"; echo "TEST FAIL: block session"; exit 1; }
cp "$work/block.lib" "$work/patched.lib"
python3 scripts/view_margins.py "$work/patched.lib" "$work/block.margins" || { echo "TEST FAIL: patcher"; exit 1; }

# The wrapper through the plain and the patched view
for view in block patched; do
    cat > "$work/wrapper_$view.tcl" <<EOF2
read_liberty $work/$view.lib
read_verilog $work/wrapper.v
link_design wrapper
$constraints
report_ports
EOF2
    sta -no_splash -exit "$work/wrapper_$view.tcl" > "$work/wrapper_$view.log" 2>&1 \
        || { tail "$work/wrapper_$view.log"; echo "TEST FAIL: wrapper session"; exit 1; }
done

failed=0
compare() {
    local name=$1 expect=$2
    python3 - "$work/block.log" "$work/wrapper_$name.log" "$expect" <<'PY' || failed=1
import re, sys
def slacks(path):
    found = dict(((m[0], m[1]), float(m[2])) for m in re.findall(r"^SLACK (\S+) (max|min) (\S+)$", open(path).read(), re.M))
    if len(found) != 6:
        sys.exit(f"TEST FAIL: {path}: {len(found)} slacks, expected 6")
    return found
flat, view = slacks(sys.argv[1]), slacks(sys.argv[2])
worst = max(abs(flat[key] - view[key]) for key in flat)
optimism = max(view[key] - flat[key] for key in flat)
print(f"{sys.argv[2]}: worst difference to the flat block {worst:.3f} ps, optimism {optimism:.3f} ps")
if sys.argv[3] == "equal" and worst > 0.5:
    sys.exit("TEST FAIL: the patched view does not give the flat block's slack")
if sys.argv[3] == "optimistic" and optimism < 5:
    sys.exit("TEST FAIL: the plain view is expected to read at least 5 ps better than the flat block")
PY
}
compare block optimistic
compare patched equal

# The patcher refuses a port that the view lacks, and a broken values line
refuse() {
    local name=$1
    if python3 scripts/view_margins.py "$work/bad.lib" "$work/bad.margins" > "$work/refuse_$name.log" 2>&1; then
        echo "TEST FAIL: the patcher took $name"; failed=1
    else
        echo "refused $name: $(tail -n 1 "$work/refuse_$name.log")"
    fi
}
cp "$work/block.lib" "$work/bad.lib"
{ cat "$work/block.margins"; echo "no_such_port 1.0 1.0"; } > "$work/bad.margins"
refuse "a missing port"
sed 's/values("\(-\?[0-9.]*\)");/values("\1 x");/' "$work/block.lib" > "$work/bad.lib"
cp "$work/block.margins" "$work/bad.margins"
refuse "a broken values line"
sed 's/time_unit *: "1ps"/time_unit : "1ns"/' "$work/block.lib" > "$work/bad.lib"
refuse "a view in ns"

if [ "$failed" -ne 0 ]; then echo "TEST FAIL"; exit 1; fi
echo "TEST PASS"
