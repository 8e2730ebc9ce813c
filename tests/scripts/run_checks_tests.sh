#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
python=${PYTHON:-python3}
fixtures=build/checks/fixtures
failures=0
cases=0

if [ -z "${FLOW_HOME:-}" ]; then
    echo "run_checks_tests: FLOW_HOME is not set"
    exit 2
fi

# a layout from the stock flow, when one has been built under build/checks/orfs
real=$(ls build/checks/orfs/results/asap7/*/base/6_final.gds 2>/dev/null | head -n 1)
real=${real%/6_final.gds}

rm -rf "$fixtures"
mkdir -p "$fixtures"
$python tests/scripts/make_check_fixtures.py "$fixtures" ${real:+"$real/6_final.gds"} || exit 2
$python tests/scripts/make_breakdown_fixtures.py "$fixtures" || exit 2

check() {
    local expected=$1
    shift
    local output
    output=$($python "$@" 2>&1)
    local code=$?
    cases=$((cases + 1))
    if [ "$code" -eq "$expected" ]; then
        echo "ok    exit $code  $*"
    else
        failures=$((failures + 1))
        echo "FAIL  exit $code, expected $expected  $*"
        echo "$output" | sed 's/^/      /'
    fi
}

# no shape above M7
check 0 scripts/check_layers.py $fixtures/layers_clean.gds
check 1 scripts/check_layers.py $fixtures/layers_m8.gds
check 2 scripts/check_layers.py $fixtures/absent.gds

# strap share
check 0 scripts/check_straps.py $fixtures/straps_plan.def
check 1 scripts/check_straps.py $fixtures/straps_m7_wide.def
check 2 scripts/check_straps.py $fixtures/straps_no_tracks.def

# SLVT share
check 0 scripts/check_vt.py $fixtures/vt_30.v
check 1 scripts/check_vt.py $fixtures/vt_40.v
check 0 scripts/check_vt.py $fixtures/vt_30.def
check 1 scripts/check_vt.py $fixtures/vt_40.def
check 2 scripts/check_vt.py $fixtures/vt_truncated.v

# starting utilization and shape
check 0 scripts/check_outline.py $fixtures/outline_plan.def
check 1 scripts/check_outline.py $fixtures/outline_full.def
check 1 scripts/check_outline.py $fixtures/outline_sparse.def
check 1 scripts/check_outline.py $fixtures/outline_square.def
check 2 scripts/check_outline.py $fixtures/outline_no_components.def

# block abstract against its netlist and the cut technology
lef_inputs="$fixtures/lef_ports.v --tech $fixtures/tech_m7.lef --sources $fixtures/lef_feeds.toml"
check 0 scripts/check_lef.py $fixtures/lef_clean.lef $lef_inputs
check 1 scripts/check_lef.py $fixtures/lef_no_pin.lef $lef_inputs
check 1 scripts/check_lef.py $fixtures/lef_inside.lef $lef_inputs
check 1 scripts/check_lef.py $fixtures/lef_m8.lef $lef_inputs
check 1 scripts/check_lef.py $fixtures/lef_feeds_off.lef $lef_inputs
check 2 scripts/check_lef.py $fixtures/lef_truncated.lef $lef_inputs

# densest 40 um square on a sign-off run's activity
density() {
    expected=$1
    name=$2
    shift 2
    check "$expected" scripts/check_power_density.py "$fixtures/$name.def" "$fixtures/$name" \
        --lef "$fixtures/density_cells.lef" --budget-mw 3.2 "$@"
}
density 0 density_spread
density 1 density_packed
density 2 density_spread --powers "$fixtures/density_short.tsv"
density 2 density_packed --powers "$fixtures/absent.tsv"

# power breakdown of a sign-off run
breakdown() {
    expected=$1
    run=$2
    units=$3
    shift 3
    check "$expected" flow/power_breakdown.py "$fixtures/$run" "$fixtures/$units" --run fixture \
        --limits "$fixtures/breakdown_limits.toml" "$@"
}
breakdown 0 breakdown_good breakdown_units.tsv --json $fixtures/breakdown.json --rst $fixtures/breakdown.inc
check 0 tests/scripts/make_breakdown_fixtures.py --verify $fixtures/breakdown.json
breakdown 0 breakdown_good breakdown_units.tsv --compare $fixtures/breakdown.json
breakdown 0 breakdown_good breakdown_units_ungated.tsv --json $fixtures/breakdown_ungated.json
check 1 tests/scripts/make_breakdown_fixtures.py --verify $fixtures/breakdown_ungated.json
breakdown 2 breakdown_no_activity breakdown_units.tsv
breakdown 2 breakdown_short_row breakdown_units.tsv
breakdown 2 breakdown_bad_number breakdown_units.tsv
breakdown 2 breakdown_no_clock breakdown_units.tsv
breakdown 2 breakdown_cut breakdown_units.tsv
breakdown 0 breakdown_rounding breakdown_units.tsv --json $fixtures/breakdown_rounding.json
check 0 tests/scripts/make_breakdown_fixtures.py --verify $fixtures/breakdown_rounding.json
breakdown 2 breakdown_negative breakdown_units.tsv
breakdown 2 breakdown_good breakdown_units_short.tsv
breakdown 2 breakdown_good breakdown_units.tsv --compare $fixtures/breakdown_compare_bad.json

# the ECO layer report: the ECO adds an M3 wire and a VIA23 to a net and
# moves nothing else; a DEF without NETS cannot be read
cat > $fixtures/layers_base.def <<'DEF'
VERSION 5.8 ;
NETS 1 ;
    - n1 ( a Y ) ( b A )
      + ROUTED M2 ( 100 200 ) ( 900 * ) VIA12_1 ;
END NETS
END DESIGN
DEF
cat > $fixtures/layers_eco.def <<'DEF'
VERSION 5.8 ;
NETS 1 ;
    - n1 ( a Y ) ( b A ) ( c A )
      + ROUTED M2 ( 100 200 ) ( 900 * ) VIA12_1
      NEW M2 ( 500 200 ) VIA23_1
      NEW M3 ( 500 200 ) ( * 800 ) ;
END NETS
END DESIGN
DEF
printf 'VERSION 5.8 ;\nEND DESIGN\n' > $fixtures/layers_empty.def
check 0 flow/eco/layer_changes.py $fixtures/layers_base.def $fixtures/layers_eco.def
layers=$($python flow/eco/layer_changes.py $fixtures/layers_base.def $fixtures/layers_eco.def 2>&1)
cases=$((cases + 1))
if echo "$layers" | grep -q '^  M3  *0 / 1$' && echo "$layers" | grep -q '^  VIA23_1  *0 / 1$' \
    && ! echo "$layers" | grep -q '^  M2 '; then
    echo "ok    layer report names M3 and VIA23_1 alone"
else
    failures=$((failures + 1))
    echo "FAIL  layer report"
    echo "$layers" | sed 's/^/      /'
fi
check 2 flow/eco/layer_changes.py $fixtures/layers_empty.def $fixtures/layers_eco.def

# the hold buffer trace: hold1 and hold2 in a row feed a memory's input,
# hold3 a flop's D; a hold buffer that feeds nothing cannot be traced
cat > $fixtures/hold_good.def <<'DEF'
VERSION 5.8 ;
COMPONENTS 5 ;
    - hold1 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold2 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - hold3 BUFx2_ASAP7_75t_R + PLACED ( 0 0 ) N ;
    - u_a.mem fakeram7_256x256 + FIXED ( 0 0 ) N ;
    - u_b.r SDFHx1_ASAP7_75t_R + PLACED ( 0 0 ) N ;
END COMPONENTS
NETS 3 ;
    - n1 ( hold1 Y ) ( hold2 A ) ;
    - n2 ( hold2 Y ) ( u_a.mem wd_in[0] ) ;
    - n3 ( hold3 Y ) ( u_b.r D ) ;
END NETS
END DESIGN
DEF
sed -e 's/( hold3 Y ) ( u_b.r D )/( hold3 Y )/' $fixtures/hold_good.def > $fixtures/hold_dangling.def
check 0 flow/trials/hold_ends.py $fixtures/hold_good.def
ends=$($python flow/trials/hold_ends.py $fixtures/hold_good.def 2>&1)
cases=$((cases + 1))
if echo "$ends" | grep -q '^ *2.0  u_a  *memory inputs$' && echo "$ends" | grep -q '^ *1.0  u_b  *D$'; then
    echo "ok    hold trace gives u_a's memory 2 and u_b's D 1"
else
    failures=$((failures + 1))
    echo "FAIL  hold trace"
    echo "$ends" | sed 's/^/      /'
fi
check 2 flow/trials/hold_ends.py $fixtures/hold_dangling.def

# the detailed router's whole-die report: empty when the route is clean, three
# lines a violation; a report cut inside a violation, a line of another kind
# or no report at all cannot be read
: > $fixtures/router_clean.rpt
cat > $fixtures/router_one.rpt <<'RPT'
violation type: Short
	srcs: net:n1 net:n2
	bbox = (10.0000, 20.0000) - (10.0180, 20.0360) on Layer M3
RPT
head -n 2 $fixtures/router_one.rpt > $fixtures/router_cut.rpt
{ echo "routing ended"; cat $fixtures/router_one.rpt; } > $fixtures/router_foreign.rpt
check 0 scripts/check_router_drc.py $fixtures/router_clean.rpt
check 1 scripts/check_router_drc.py $fixtures/router_one.rpt
check 1 scripts/check_router_drc.py $fixtures/router_clean.rpt $fixtures/router_one.rpt
check 2 scripts/check_router_drc.py $fixtures/router_cut.rpt
check 2 scripts/check_router_drc.py $fixtures/router_foreign.rpt
check 2 scripts/check_router_drc.py $fixtures/router_absent.rpt

# stock layout
# Its die is square and under 9 um wide, so four M6 straps of the stock grid
# already take a fifth of the M6 tracks.
if [ -n "$real" ]; then
    check 0 scripts/check_layers.py $real/6_final.gds
    check 1 scripts/check_layers.py $fixtures/real_m8.gds
    check 1 scripts/check_straps.py $real/6_final.def
    check 0 scripts/check_vt.py $real/6_final.v
    check 0 scripts/check_vt.py $real/6_final.def
    check 1 scripts/check_outline.py $real/6_final.def
else
    echo "note: no stock layout under build/checks/orfs, so only the generated cases ran"
fi

echo "$((cases - failures)) of $cases cases as expected"
[ "$failures" -eq 0 ]
