#!/usr/bin/env bash
# GDS stream
set -euo pipefail

build=${FLOW_BUILD:-build/flow}
flow_dir=$(dirname "$0")
def=$build/9_final.def
gds=$build/9_final.gds
tech_file=$build/klayout.lyt
log=$build/logs/gds_stream.log
mkdir -p "$build/logs"

# Take the LEF files from the platform setup, and the cell GDS of both flavours
read -r -a lefs <<< "$(echo "source $flow_dir/platform.tcl; puts \"\$tech_lef \$lvt_lef \$slvt_lef \$macro_lefs\"" | tclsh)"
if [ ${#lefs[@]} -lt 3 ]; then
  echo "gds: no LEF list from $flow_dir/platform.tcl" >&2
  exit 1
fi
cell_gds=(
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_L_220121a.gds"
  "$FLOW_HOME/platforms/asap7/gds/asap7sc7p5t_28_SL_220121a.gds"
)
for file in "$def" "${lefs[@]}" "${cell_gds[@]}"; do
  if [ ! -f "$file" ]; then
    echo "gds: missing $file" >&2
    exit 1
  fi
done
top=$(awk '$1 == "DESIGN" {print $2; exit}' "$def")
echo "gds: streaming $top from $def with ${#lefs[@]} LEF files"

# Write the technology file. KLayout finds its LEF files relative to the DEF's folder, and a
# DEF streamed with the wrong base loses every via with no more than a warning.
"$PYTHON_EXE" "$FLOW_HOME/util/generate_klayout_tech.py" \
  --template "$FLOW_HOME/platforms/asap7/KLayout/asap7.lyt" \
  --output "$tech_file" \
  --lef-files "${lefs[@]}" \
  --reference-dir "$(dirname "$def")"

# Stream a copy of the DEF without the router's short route ends, which KLayout would draw shorter
# than the database holds them (def_stream_ends.py). The checks below compare with the DEF itself.
stream_def=$build/9_final_stream.def
"$PYTHON_EXE" "$flow_dir/def_stream_ends.py" "$def" "$stream_def" "${lefs[0]}"

# Merge the cell layouts into the DEF. The SRAMs have no layout and stay empty cells. A GDS that
# fails a check below is removed, so that make does not take it for a finished one.
rm -f "$gds"
trap '[ $? -eq 0 ] || rm -f "$gds"' EXIT
status=0
GDS_ALLOW_EMPTY='fakeram.*' klayout -zz \
  -rd design_name=$top \
  -rd in_def="$stream_def" \
  -rd in_files="${cell_gds[*]}" \
  -rd seal_file= \
  -rd out_file="$gds" \
  -rd tech_file="$tech_file" \
  -rd layer_map= \
  -r "$FLOW_HOME/util/def2stream.py" > "$log" 2>&1 || status=$?
if [ $status -ne 0 ] || [ ! -s "$gds" ]; then
  grep -E 'ERROR|Error' "$log" | head -20 >&2 || true
  echo "gds: stream FAILED (exit $status), see $log" >&2
  exit 1
fi

# Stop on any reader warning, such as a missing LEF or via, and on empty cells other than the SRAMs.
# Two warnings pass: the DEF's 1000 units per micron against the platform's 4000 is only a scale,
# and the reserved M7 tracks are routing blockages, which are not drawn.
problems=$(grep -iE 'warning|error' "$log" | grep -v "LEF Cell 'fakeram" | grep -v 'GDS_ALLOW_EMPTY' \
  | grep -v 'DEF UNITS is 1000 and corresponds to a DBU of 0.001, but reader DBU is set to 0.00025' \
  | grep -v "purpose 'BLK' - layer is ignored" || true)
if [ -n "$problems" ]; then
  head -20 <<< "$problems" >&2
  echo "gds: FAILED on the warnings above, see $log" >&2
  exit 1
fi

# Compare the stream with the DEF: every component and every via is an instance in the top cell
"$PYTHON_EXE" - "$def" "$gds" $top "${lefs[@]}" <<'EOF'
import sys
import klayout.db as kdb

# Via names are those of the LEF files and of the DEF's VIAS section. A route names a via after a
# point, and a stack of vias at one point is written as names in a row, on one line or the next.
def_path, gds_path, top_name = sys.argv[1:4]
via_names = set()
for lef_path in sys.argv[4:]:
    with open(lef_path) as handle:
        for line in handle:
            words = line.split()
            if len(words) >= 2 and words[0] == "VIA":
                via_names.add(words[1])
components = 0
vias = 0
section = None
with open(def_path) as handle:
    for line in handle:
        words = line.split()
        if not words:
            continue
        if words[0] in ("COMPONENTS", "NETS", "SPECIALNETS", "VIAS") and len(words) > 1:
            section = words[0]
        elif words[0] == "END" and words[1:2] == [section]:
            section = None
        elif section == "VIAS" and words[0] == "-":
            via_names.add(words[1])
        elif section == "COMPONENTS" and words[0] == "-":
            components += 1
        elif section in ("NETS", "SPECIALNETS") and words[0] != "-":
            vias += sum(1 for word in words if word.rstrip(";") in via_names)
if not via_names:
    sys.exit("gds: FAILED: no via names read from the LEF files and the DEF")

layout = kdb.Layout()
layout.read(gds_path)
top = layout.cell(top_name)
if top is None:
    sys.exit(f"gds: FAILED: no top cell {top_name}")
cell_instances = 0
via_instances = 0
for instance in top.each_inst():
    if instance.cell.name.startswith("VIA_"):
        via_instances += instance.size()
    else:
        cell_instances += instance.size()
empty = sorted(cell.name for cell in layout.each_cell() if cell.is_empty())
print(f"gds: DEF {components} components and {vias} vias, GDS {cell_instances} cell and "
      f"{via_instances} via instances, empty cells {' '.join(empty) or 'none'}")
failures = []
if cell_instances != components:
    failures.append(f"{cell_instances} cell instances for {components} components")
if via_instances != vias:
    failures.append(f"{via_instances} via instances for {vias} vias")
if any(not name.startswith("fakeram") for name in empty):
    failures.append("empty cells other than the SRAMs")
if failures:
    sys.exit("gds: FAILED: " + ", ".join(failures))
EOF

echo "gds: wrote $gds ($(du -h "$gds" | cut -f1))"
