#!/usr/bin/env bash
# ----------------------------------------------------------------------
# own_demo.sh STAGE  The routed chip's own checks shown failing
# ----------------------------------------------------------------------
# Each check of the clock trees, the Gray buses, the internal slew and
# the utilization runs once with a limit it cannot meet and once on a
# database that does not exist, the top-layer check once on a DEF with a
# wire on TopMetal1, and the strict antenna judgement on written reports,
# and each must fail with its own message.
set -u -o pipefail

build=${FLOW_BUILD:-build/flow}
stage=${1:-final}
work=$build/demo_own
openroad="openroad -no_init -threads 4 -exit"
mkdir -p "$work"
rm -f "$work"/*.log
spef=""
[ -f "$build/${stage}_slow.spef" ] && spef=$build/$stage
failed_to_fail=0

expect_failure() {
    local name=$1 pattern=$2
    shift 2
    if env "$@" > "$work/$name.log" 2>&1; then
        echo "NOT CAUGHT  $name (check passed on a bad input)"
        failed_to_fail=1
    elif grep -q -- "$pattern" "$work/$name.log"; then
        echo "caught      $name: $(grep -m1 -- "$pattern" "$work/$name.log" | cut -c1-110)"
    else
        echo "NOT CAUGHT  $name (failed without '$pattern', see $work/$name.log)"
        failed_to_fail=1
    fi
}

expect_failure clock_skew_limit "CORE_CLK rise.*FAIL" \
    STAGE=$stage MODE=func SPEF=$spef REPORT=$work/clock.txt LIMITS="CORE_CLK {3.5 0.05}" \
    $openroad flow/clock_check.tcl
expect_failure clock_no_database "final.missing.odb\|No such file\|does not exist" \
    STAGE=final.missing MODE=func REPORT=$work/clock_missing.txt \
    $openroad flow/clock_check.tcl
expect_failure gray_spread_limit "write_sync.*FAIL" \
    STAGE=$stage SPEF=$spef REPORT=$work/gray.txt SPREAD_LIMIT=0.05 \
    $openroad flow/gray_check.tcl
expect_failure gray_delay_limit "read_sync.*FAIL" \
    STAGE=$stage SPEF=$spef REPORT=$work/gray_delay.txt DELAY_LIMIT=0.1 \
    $openroad flow/gray_check.tcl
expect_failure slew_limit "func *slow .* 1\.0000 *-" \
    STAGE=$stage REPORT=$work/slew.txt MAX_SLEW=1.0 \
    $openroad flow/slew_check.tcl
expect_failure slew_no_database "final.missing.odb does not exist" \
    STAGE=final.missing REPORT=$work/slew_missing.txt \
    $openroad flow/slew_check.tcl
expect_failure utilization_target "starting utilization.*is more than 0.5 above" \
    FINAL_STAGE=$stage REPORT=$work/util.txt TARGET=40 \
    $openroad flow/utilization_check.tcl
expect_failure utilization_no_database "missing\|No such file\|does not exist" \
    FINAL_STAGE=final.missing REPORT=$work/util_missing.txt \
    $openroad flow/utilization_check.tcl

# A signal wire on TopMetal1 added to a copy of the DEF
python3 - "$build/$stage.def" "$work/top_layer.def" <<'PYTHON'
import sys
text = open(sys.argv[1]).read()
start = text.index("+ ROUTED", text.index("\nNETS "))
damaged = text[:start] + "+ ROUTED TopMetal1 ( 1000 1000 ) ( 5000 * )\n      NEW " + text[start + len("+ ROUTED "):]
open(sys.argv[2], "w").write(damaged)
PYTHON
expect_failure top_layer_wire "FAIL 1 signal nets with wires above Metal5" \
    python3 flow/top_layer_check.py "$work/top_layer.def"
expect_failure top_layer_no_def "No such file" \
    python3 flow/top_layer_check.py "$work/missing.def"

# The strict antenna judgement on written reports: one with a marker of
# ratio 250 at a pad input, one without the rule Ant.h, and none at all
"$PYTHON_EXE" - "$work" <<'PYTHON'
import sys
import klayout.db as db
import klayout.rdb as rdb
rules = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    [f"Ant.{r}_{m}" for r in "be" for m in ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")]
for name, drop in (("antenna_over", None), ("antenna_rule", "Ant.h")):
    database = rdb.ReportDatabase("demo")
    cell = database.create_cell("leyburn_chip")
    for rule in rules:
        if rule == drop:
            continue
        category = database.create_category(rule)
        if rule == "Ant.b_Metal2" and drop is None:
            item = database.create_item(cell.rdb_id(), category.rdb_id())
            item.add_value(db.DBox(200.0, 1000.0, 200.13, 1001.0))
            item.add_value(250.0)
    database.save(f"{sys.argv[1]}/{name}.lyrdb")
PYTHON
expect_failure antenna_ratio "ANTENNA STRICT FAIL" \
    "$PYTHON_EXE" flow/antenna_judge.py "$work/antenna_over.lyrdb"
expect_failure antenna_rule_missing "report lacks the rules Ant.h" \
    "$PYTHON_EXE" flow/antenna_judge.py "$work/antenna_rule.lyrdb"
expect_failure antenna_no_report "no report" \
    "$PYTHON_EXE" flow/antenna_judge.py "$work/missing.lyrdb"

if [ $failed_to_fail -ne 0 ]; then
    echo "own_demo: a check passed a bad input"
    exit 1
fi
echo "own_demo: every check failed on its bad input"
