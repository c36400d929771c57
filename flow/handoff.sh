#!/bin/sh
# Hand-off views

set -eu
source_root=${HANDOFF_BUILD:-build}
signoff_root=${HANDOFF_SIGNOFF:-$source_root/signoff}
out=${HANDOFF_OUT:-build/handoff}
part=psr_part
top=psr_top
corners="slow_1p08V_125C slow_1p08V_125C_eol typ_1p20V_25C fast_1p32V_m40C fast_1p32V_m40C_eol"
modes="func shift"
# The SRAMs' bit-cell views are empty in the kit's GDS, as flow/gds.sh allows when it streams
allowed_empty='^RM_IHPSG13_[0-9]P_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)$'
export HANDOFF_BUILD=$source_root HANDOFF_SIGNOFF=$signoff_root HANDOFF_OUT=$out

fail() {
    echo "handoff: FAILED, $*"
    exit 1
}

need() {
    [ -s "$1" ] || fail "$1 is missing or empty"
}

# Check that every view of both levels is in a hand-off folder, not empty, and of its level
check_views() {
    for level in $part $top; do
        view=$1/$level
        for file in $level.gds $level.lef $level.v $level.pg.v $level.synth.v $level.trunk.rpt; do
            need $view/$file
        done
        grep -q "^module $level" $view/$level.v || fail "$view/$level.v has no module $level"
        grep -q "VDD" $view/$level.pg.v || fail "$view/$level.pg.v has no supply pins"
        grep -q "^MACRO $level" $view/$level.lef || fail "$view/$level.lef has no macro $level"
        for corner in $corners; do
            for lib in $view/lib/${level}_$corner.lib $view/lib/${level}_shift_$corner.lib; do
                need $lib
                grep -q "cell (\"$level\")" $lib || fail "$lib has no cell $level"
            done
            need $view/spef/${level}_$corner.spef
            grep -q "^\*DESIGN \"$level\"" $view/spef/${level}_$corner.spef \
                || fail "$view/spef/${level}_$corner.spef is not of $level"
            for mode in $modes; do
                need $view/sdc/${level}_${mode}_$corner.sdc
            done
        done
    done
    echo "handoff: every view of $part and $top in $1 is present and not empty"
}

# Check a hand-off folder that exists already, and build nothing
if [ "${1:-}" = "--check" ]; then
    [ -n "${2:-}" ] || fail "--check needs a hand-off folder"
    check_views "$2"
    exit 0
fi

# Start from an empty folder, so that a failed run leaves no views behind
case $out in
    build/?*) ;;
    *) fail "the output folder $out is not under build/" ;;
esac
rm -rf "$out"
mkdir -p "$out/logs"
records=$out/logs/records.txt
: >"$records"
echo "handoff: views from $source_root, sign-off results from $signoff_root, into $out"

# Check the sources of each level
for level in $part $top; do
    src=$source_root/$level
    signoff=$signoff_root/$level
    need $src/6_final.odb
    need $src/6_final.gds
    need $src/1_synth.v
    need $signoff/report.json
    if [ $level = $part ]; then
        need $src/$part.lef
        for corner in $corners; do
            need $src/${part}_$corner.lib
        done
    fi
    for corner in $corners; do
        need $signoff/parasitics/$corner.spef
        grep -q "^\*DESIGN \"$level\"" $signoff/parasitics/$corner.spef \
            || fail "$signoff/parasitics/$corner.spef is not of $level"
        for mode in $modes; do
            need $signoff/timing/$mode/$corner/effective.sdc
        done
    done
    found=$(cd $signoff/timing && ls -d */* | sort)
    expected=$(for mode in $modes; do for corner in $corners; do echo $mode/$corner; done; done | sort)
    [ "$found" = "$expected" ] || fail "sign-off timed $level at" $found", the hand-off expects" $expected
done
need build/grade/derate.tcl
need build/grade/transition.tcl

# Check that each sign-off run read exactly these files
for level in $part $top; do
    python3 - $level "$source_root" "$signoff_root/$level/report.json" "$records" <<'EOF'
import csv, hashlib, json, math, os, sys

level, root, report_path, records_path = sys.argv[1:]
report = json.load(open(report_path))
lines = []


def fail(message):
    print(f"handoff: FAILED, {message}")
    sys.exit(1)


def digest(path):
    sha = hashlib.sha256()
    with open(path, "rb") as handle:
        for chunk in iter(lambda: handle.read(1 << 20), b""):
            sha.update(chunk)
    return sha.hexdigest()


if report.get("top") != level:
    fail(f"{report_path} is a report of {report.get('top')}, not {level}")
for check in ("parasitics", "corners", "slack", "sdc"):
    status = report.get("checks", {}).get(check, {}).get("status")
    if status not in ("pass", "open", "fail"):
        fail(f"{report_path} has no result of the {check} check (status {status}), so it did not time this layout")
inputs = report.get("inputs", {})
for needed in ("6_final.odb", "6_final.gds", "1_synth.v"):
    if f"build/{level}/{needed}" not in inputs:
        fail(f"{report_path} records no checksum of build/{level}/{needed}, so the database cannot be matched")

# Compare the recorded build files, and the level's constraints, against this hand-off's sources
checked = 0
drifted = []
for path, recorded in sorted(inputs.items()):
    if path.startswith("build/"):
        local = os.path.join(root, path[len("build/"):])
        if not os.path.isfile(local):
            fail(f"{local} is missing, sign-off read it as {path}")
        if digest(local) != recorded:
            fail(f"{local} is not the file that sign-off read as {path} (sign-off is older than the database, or the file was rebuilt)")
        checked += 1
    elif path == f"flow/{level}.sdc":
        if not os.path.isfile(path) or digest(path) != recorded:
            fail(f"{path} has changed since sign-off read it")
        checked += 1
    elif not os.path.isfile(path) or digest(path) != recorded:
        drifted.append(path)
print(f"handoff: {level} sign-off run {report.get('name')} ({report.get('verdict')}) read these {checked} files, checksums agree")
name = report.get("name")
named = f"{name}, the level's own name, since the report records no other run name" if name == level else name
lines.append(f"{level}\tsign-off run\t{named}, signoff {report.get('version')}, verdict {report.get('verdict')}, release {report.get('release')}")
lines.append(f"{level}\tsign-off inputs\t{checked} build and constraint files agree by SHA-256 with the report")
if drifted:
    print(f"handoff: note, {len(drifted)} other files that sign-off read differ in the working tree now ({', '.join(drifted[:4])}{', ...' if len(drifted) > 4 else ''})")
    lines.append(f"{level}\tsources since sign-off\t{len(drifted)} differ: {' '.join(drifted)}")
else:
    lines.append(f"{level}\tsources since sign-off\tnone differ")

# Compare the run log's figures for this run name
figures = {name: entry.get("value") if isinstance(entry, dict) else entry for name, entry in report.get("figures", {}).items()}
rows = [row for row in csv.DictReader(open("runs/signoff.csv")) if row["name"] == report.get("name")]
differ = []
for row in rows:
    value = figures.get(row["figure"])
    if value is None or not math.isclose(float(row["value"]), float(value), rel_tol=1e-5, abs_tol=1e-9):
        differ.append(f"{row['figure']} {row['value']} against {value}")
if not rows:
    verdict = f"no rows for {report.get('name')}, not compared"
elif differ:
    verdict = f"{len(differ)} of {len(rows)} figures differ from the report ({'; '.join(differ[:3])})"
else:
    verdict = f"all {len(rows)} figures of {report.get('name')} agree with the report"
print(f"handoff: {level} runs/signoff.csv, {verdict}")
lines.append(f"{level}\trun log\truns/signoff.csv: {verdict}")
with open(records_path, "a") as records:
    records.write("\n".join(lines) + "\n")
EOF
done

# Run one OpenROAD session of the hand-off
session() {
    level=$1
    task=$2
    log=$3
    shift 3
    if ! env PSR_LEVEL=$level HANDOFF_TASK=$task "$@" openroad -threads 4 -no_splash -exit flow/handoff.tcl >"$log" 2>&1; then
        grep '^handoff:' "$log" || tail -20 "$log"
        fail "$level $task session, log in $log"
    fi
    if grep -E 'STA-0(138|349|351|361|363|366)' "$log"; then
        fail "$level $task: a constraint matches nothing, log in $log"
    fi
    grep '^handoff:' "$log" || true
}

# Check the cells of a streamed GDS
check_gds() {
    level=$1
    gds=$2
    masters=$3
    reference=${4:-}
    $PYTHON_EXE - "$level" "$gds" "$masters" "$allowed_empty" "$reference" <<'EOF' || fail "$gds does not hold the layouts it needs"
import re, sys
import klayout.db as db

level, path, masters_path, allowed, reference = sys.argv[1:]
layout = db.Layout()
layout.read(path)
tops = [cell.name for cell in layout.top_cells()]
masters = open(masters_path).read().split()
bad = []
if tops != [level]:
    bad.append(f"top cells {tops}")
for name in masters:
    cell = layout.cell(name)
    if cell is None:
        bad.append(f"no cell {name}")
    elif cell.bbox().empty():
        bad.append(f"cell {name} is empty")
empty = [cell.name for cell in layout.each_cell() if cell.bbox().empty() and not re.match(allowed, cell.name)]
bad += [f"cell {name} is empty" for name in empty if name not in masters]

# Compare each merged block with its own stream
if reference:
    other = db.Layout()
    other.read(reference)
    block = other.top_cell()
    merged = layout.cell(block.name)
    if merged is None:
        bad.append(f"no cell {block.name}")
    elif (merged.bbox() != block.bbox() or merged.child_instances() != block.child_instances()
          or merged.hierarchy_levels() != block.hierarchy_levels()):
        bad.append(f"cell {block.name} differs from {reference}")
    else:
        print(f"handoff: {level} GDS holds {block.name} as its own stream has it, {block.child_instances()} instances")
for line in bad[:20]:
    print(f"handoff: {path}: {line}")
if bad:
    sys.exit(1)
print(f"handoff: {level} GDS has top cell {level}, {layout.cells()} cells, all {len(masters)} placed masters with layout")
EOF
}

# Build the views of each level
for level in $part $top; do
    src=$source_root/$level
    signoff=$signoff_root/$level
    view=$out/$level
    logs=$view/logs
    mkdir -p $view/lib $view/spef $view/sdc $logs
    echo "handoff: $level views in $view"

    # Copy the partition's abstract, which the top's sign-off read
    if [ $level = $part ]; then
        cp $src/$part.lef $view/$part.lef
        for corner in $corners; do
            cp $src/${part}_$corner.lib $view/lib/${part}_$corner.lib
        done
        echo "handoff: $level copied $part.lef and 5 Liberty models from $src"
        write_lef=0
    else
        write_lef=1
    fi

    # Write the netlists and the top's abstract, and check the abstract
    session $level views $logs/views.log HANDOFF_WRITE_LEF=$write_lef

    # Write a timing model per mode and corner, each in a session of its own. The partition's functional models are
    # the flow's, copied above; its shift models are written here, before the top's, which read them.
    for mode in $modes; do
        if [ $level = $part ] && [ $mode = func ]; then
            continue
        fi
        for corner in $corners; do
            session $level model $logs/model_${mode}_$corner.log PSR_CORNER=$corner HANDOFF_MODE=$mode
        done
    done

    # Copy the stream and check its cells
    cp $src/6_final.gds $view/$level.gds
    if [ $level = $part ]; then
        check_gds $level $view/$level.gds $logs/masters.txt
    else
        cat $logs/masters.txt $out/$part/logs/masters.txt | sort -u >$logs/merged_masters.txt
        check_gds $level $view/$level.gds $logs/merged_masters.txt $out/$part/$part.gds
    fi

    # Copy the synthesized netlist
    cp $src/1_synth.v $view/$level.synth.v

    # Copy the parasitics and constraints that sign-off timed
    for corner in $corners; do
        cp $signoff/parasitics/$corner.spef $view/spef/${level}_$corner.spef
        for mode in $modes; do
            cp $signoff/timing/$mode/$corner/effective.sdc $view/sdc/${level}_${mode}_$corner.sdc
        done
    done
    echo "handoff: $level copied 5 SPEF and 10 SDC files from $signoff"

    # Save the trunk report, whose own verdict is recorded and does not stop the hand-off
    report=$view/$level.trunk.rpt
    if PSR_LEVEL=$level PSR_TRUNK_ODB=$src/6_final.odb openroad -threads 4 -no_splash -exit flow/trunk_report.tcl \
        >$report 2>$logs/trunk.log; then
        status=0
    else
        status=$?
    fi
    verdict=$(grep '^trunk:' $report | tail -1 || true)
    case "$status:$verdict" in
        "0:trunk: "*"passed"|[1-9]*:"trunk: FAILED"*) ;;
        *) tail -n 5 $report $logs/trunk.log; fail "$level trunk report ended with status $status and no verdict" ;;
    esac
    [ -s $logs/trunk.log ] || rm -f $logs/trunk.log
    echo "handoff: $level trunk report saved, $verdict"
    printf '%s\ttrunk report\t%s (exit %s)\n' $level "$verdict" $status >>"$records"
done

# Check that every view is there
check_views "$out"

# Write the manifest
commit=$(git rev-parse HEAD)
changes=$(git status --porcelain --untracked-files=normal)
manifest=$out/MANIFEST.txt
{
    echo "# Hand-off manifest, generated by flow/handoff.sh (make handoff)"
    printf 'commit\t%s\n' $commit
    if [ -z "$changes" ]; then
        printf 'tree\tclean\n'
    else
        printf 'tree\tnot clean, %s changed or new files\n' "$(echo "$changes" | wc -l)"
        echo "$changes" | sed 's/^/changed\t/'
    fi
    printf 'sources\t%s, sign-off results from %s\n' "$source_root" "$signoff_root"
    cat "$records"
    rm -f "$records"
    printf 'not checked\tthe SPEF and SDC files carry no checksum in the sign-off report, so they are taken as written by the run of report.json\n'
    printf 'not checked\tthe partition abstract is matched to its database only through the top sign-off that read it\n'
    printf 'not checked\tthe psr_top models read the grade libraries in build/grade/lib, which sign-off does not record\n'
    printf 'note\tthe sign-off SDC differs by corner (aging derate, reference register of the mean clock arrival), so each mode has one file per corner\n'
    echo
    printf 'sha256\tbytes\tfile\n'
    (cd $out && find . -type f ! -name MANIFEST.txt | sed 's|^\./||' | sort) | while read -r file; do
        printf '%s\t%s\t%s\n' "$(sha256sum "$out/$file" | cut -d' ' -f1)" "$(stat -c %s "$out/$file")" "$file"
    done
} >$manifest
echo "handoff: wrote $manifest, $(grep -c '^[0-9a-f]\{64\}' $manifest) files"
echo "handoff: done"
