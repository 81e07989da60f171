#!/usr/bin/env bash
# Patch net routing for a metal-only ECO

set -euo pipefail

if [ $# -ne 3 ]; then
    cat >&2 <<EOF
usage: $0 EDITED_ODB PATCH_LIST OUTPUT_PREFIX
environment, as the flow sets it: RESULTS_DIR, OBJECTS_DIR, GDS_FILES, GDS_ALLOW_EMPTY
optional: ORIGINAL_ODB (the database before the patch), TOP_LAYER (M6), NUM_CORES (4),
RELEASED_NETS, ROUTE_BARS, ROUTE_ROUNDS (6), ROUTE_ITERATIONS (12), FLOW_HOME (/opt/orfs/flow),
PYTHON_EXE
EOF
    exit 2
fi
here=$(cd "$(dirname "$0")" && pwd)
export EDITED_ODB=$(realpath -e "$1")
export PATCH_LIST=$(realpath -e "$2")
export OUTPUT_PREFIX=$(realpath -m "$3")
export WORK_DIR=$OUTPUT_PREFIX.work
export TOP_LAYER=${TOP_LAYER:-M6}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
threads=${NUM_CORES:-4}
export THREADS=$threads
for name in RESULTS_DIR OBJECTS_DIR GDS_FILES; do
    if [ -z "${!name:-}" ]; then
        echo "eco_route: set $name as the flow sets it" >&2
        exit 2
    fi
done
mkdir -p "$WORK_DIR" "$(dirname "$OUTPUT_PREFIX")"
start=$(date +%s)

# Run one step with its log, and report its time and peak memory
run_step() {
    local step=$1
    shift
    echo "eco_route: $step"
    if ! /usr/bin/time -f "%e %M" -o "$WORK_DIR/$step.time" "$@" > "$WORK_DIR/$step.log" 2>&1; then
        tail -n 30 "$WORK_DIR/$step.log"
        echo "eco_route: $step failed, see $WORK_DIR/$step.log" >&2
        return 1
    fi
    awk -v step="$step" 'END {printf "eco_route: %s took %.0f s, peak %.1f GB\n", step, $1, $2 / 1048576}' \
        "$WORK_DIR/$step.time"
}

openroad_step() {
    local step=$1 script=$2
    run_step "$step" openroad -exit -no_init -no_splash -threads "$THREADS" "$here/$script"
}

# Route the patch nets with every other net held, splice them in and check the rules around
# them. A held net that a router marker or a new marker of the rule check touches is released
# and routed with the patch in the next round, and a new marker that names no held net goes
# back to routing as an obstruction. The nets in RELEASED_NETS are released and the places in
# ROUTE_BARS barred from the first round. ROUTE_ROUNDS rounds at most (6).
export ROUTE_ITERATIONS=${ROUTE_ITERATIONS:-12}
patch_list=$PATCH_LIST
export PATCH_LIST=$WORK_DIR/patch_nets.txt
rm -f "$WORK_DIR/markers.txt" "$WORK_DIR/new_markers.txt" "$WORK_DIR/input.def" "$WORK_DIR/released.txt"
grep -v '^#' "${RELEASED_NETS:-/dev/null}" | sed '/^$/d' > "$WORK_DIR/released.txt" || true
grep -v '^#' "${ROUTE_BARS:-/dev/null}" | sed '/^$/d' > "$WORK_DIR/markers.txt" || true
cat "$patch_list" "$WORK_DIR/released.txt" > "$PATCH_LIST"
rounds=${ROUTE_ROUNDS:-6}

# Add the held nets named in a file to the patch list of the next round
release() {
    echo "eco_route: releasing $(grep -c . "$1") held nets for round $((round + 1))"
    cat "$1" >> "$WORK_DIR/released.txt"
    echo >> "$WORK_DIR/released.txt"
    sed -i '/^$/d' "$WORK_DIR/released.txt"
    cat "$patch_list" "$WORK_DIR/released.txt" > "$PATCH_LIST"
}

for round in $(seq 1 "$rounds"); do
    if ! openroad_step "route_$round" route_nets.tcl; then
        if [ "$round" -eq "$rounds" ] || [ ! -s "$WORK_DIR/marker_nets.txt" ]; then
            exit 1
        fi
        release "$WORK_DIR/marker_nets.txt"
        continue
    fi
    grep '^Route:' "$WORK_DIR/route_$round.log"
    openroad_step "splice_$round" splice.tcl
    grep -E '^Splice:|^  (new|existing):|ANT-000' "$WORK_DIR/splice_$round.log"
    if [ ! -s "$WORK_DIR/new_markers.txt" ]; then
        break
    fi
    if [ "$round" -eq "$rounds" ]; then
        echo "eco_route: markers on patch nets remain after $rounds rounds" >&2
        exit 1
    fi

    # Release the held nets that the new markers name, or bar the places where they name none
    if [ -s "$WORK_DIR/splice_nets.txt" ]; then
        release "$WORK_DIR/splice_nets.txt"
    else
        cat "$WORK_DIR/new_markers.txt" >> "$WORK_DIR/markers.txt"
    fi
done
echo "eco_route: $(wc -l < "$PATCH_LIST") nets routed, $(grep -c . "$WORK_DIR/released.txt" || true) of them released held nets"

# Point the layout's LEF files at absolute paths. The flow writes them relative to its
# results folder, and a DEF read from any other folder silently loses its signal vias.
lefs=""
for lef in $(grep -o '<lef-files>[^<]*</lef-files>' "$OBJECTS_DIR/klayout.lyt" | sed 's,</\?lef-files>,,g'); do
    lefs+="<lef-files>$(cd "$RESULTS_DIR" && realpath -e "$lef")</lef-files>"
done
if [ -z "$lefs" ]; then
    echo "eco_route: no LEF files in $OBJECTS_DIR/klayout.lyt" >&2
    exit 1
fi
sed "s|\(<lef-files>[^<]*</lef-files>\)\+|$lefs|" "$OBJECTS_DIR/klayout.lyt" > "$WORK_DIR/klayout.lyt"

# Stream the input and the result as the flow's final step does
design=$(awk '/^DESIGN /{print $2; exit}' "$OUTPUT_PREFIX.def")
export KLAYOUT_CMD=${KLAYOUT_CMD:-klayout}
for layout in input result; do
    def=$WORK_DIR/input.def
    gds=$WORK_DIR/input.gds
    if [ "$layout" = result ]; then
        def=$OUTPUT_PREFIX.def
        gds=$OUTPUT_PREFIX.gds
    fi
    run_step "stream_$layout" "$flow_home/scripts/klayout.sh" -zz -rd design_name="$design" \
        -rd in_def="$def" -rd in_files="$GDS_FILES" -rd seal_file= -rd out_file="$gds" \
        -rd tech_file="$WORK_DIR/klayout.lyt" -rd layer_map= -r "$flow_home/util/def2stream.py"
done

# Compare the wires with the input
export RESULT_ODB=$OUTPUT_PREFIX.odb
openroad_step compare compare_wires.tcl
cat "$WORK_DIR/compare.log"

# Compare the streamed layouts
run_step layout "${PYTHON_EXE:-python3}" "$here/check_layout.py" "$WORK_DIR/input.gds" \
    "$OUTPUT_PREFIX.gds" "$WORK_DIR/klayout.lyt" "$WORK_DIR/census.txt"
cat "$WORK_DIR/layout.log"

echo "eco_route: wrote $OUTPUT_PREFIX.odb, .def and .gds in $(( $(date +%s) - start )) s"
