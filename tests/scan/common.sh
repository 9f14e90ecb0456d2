# ----------------------------------------------------------------------
# common.sh  Shared setup for the scan and reset simulations
# ----------------------------------------------------------------------

here=$(cd "$(dirname "${BASH_SOURCE[0]}")" && pwd)
root=$(cd "$here/../.." && pwd)
cache=${SCANSIM_BUILD:-/var/cache/leyburn/scansim}
kit=${PDK_ROOT:-/opt/pdk}/ihp-sg13g2/libs.ref
sim_timeout=${SIM_TIMEOUT:-1200}

models=(
    "$here/cells.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x48_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# Print the verdict and leave with its status
verdict() {
    local name=$1 status=$2 detail=$3
    if [ "$status" -eq 0 ]; then
        echo "$name: PASS, $detail ($((SECONDS - start)) s)"
    else
        echo "$name: FAIL, $detail ($((SECONDS - start)) s)"
    fi
    exit "$status"
}

# Tools and inputs, then an elaborable copy of the netlist in $work
prepare() {
    local name=$1 netlist=$2
    local tool file
    for tool in iverilog vvp python3 timeout; do
        command -v "$tool" > /dev/null || verdict "$name" 1 "$tool not found"
    done
    for file in "$netlist" "${models[@]}"; do
        [ -f "$file" ] || verdict "$name" 1 "missing $file"
    done
    mkdir -p "$work" || verdict "$name" 1 "cannot create $work"
    python3 "$here/sim_netlist.py" "$netlist" "$work/netlist.v" || verdict "$name" 1 "netlist copy failed"
}

# Compile the bench with the netlist and the kit models
compile() {
    local name=$1 top=$2
    shift 2
    iverilog -g2012 -DFUNCTIONAL "$@" -I "$work" -s "$top" -o "$work/$top.vvp" \
        "$here/$top.v" "$work/netlist.v" "${models[@]}" > "$work/compile.log" 2>&1
    local status=$?
    grep -v "warning: Some ports\|: It has\|: Some modules\|sorry: ifnone" "$work/compile.log" | head -n 20
    [ "$status" -eq 0 ] || verdict "$name" 1 "compilation failed, see $work/compile.log"
}
