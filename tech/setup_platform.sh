#!/bin/bash
# Run-time copy of the ASAP7 platform without the withdrawn register file
set -euo pipefail

kit=${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7
out=${1:-build/platform}
withdrawn=fakeregfile_128x64

[ -d "$kit" ] || { echo "setup_platform: no platform at $kit" >&2; exit 1; }

# Fresh copy, every view of the withdrawn macro left out
rm -rf "$out"
mkdir -p "$out"
tar -C "$kit" --exclude="*${withdrawn}*" -cf - . | tar -C "$out" -xf -

# Config lines naming it, in any text file of the copy
for file in $(grep -rlI "$withdrawn" "$out" || true); do
    sed -i "/$withdrawn/d" "$file"
done

# Merged Liberty, one library per flavour and corner
lib=$kit/lib/NLDM
merged=$out/lib/merged
mkdir -p "$merged"

merge_liberty() {
    local name=$1 body
    shift
    body=$(mktemp)
    # Templates of every file go ahead of the first cell, so cells wait in a second file
    for file in "$@"; do zcat -f "$file"; echo "#END_OF_FILE"; done | awk -v name="$name" -v body="$body" '
        function depth_change(line,   opens, closes) {
            opens = gsub(/\{/, "{", line)
            closes = gsub(/\}/, "}", line)
            return opens - closes
        }
        BEGIN { file = 1; depth = 0; state = "head"; copying = 0 }
        /^#END_OF_FILE/ { file++; depth = 0; state = "head"; copying = 0; next }
        {
            line = $0
            before = depth
            depth += depth_change(line)
            if (state == "head" && before == 1 && line ~ /^[ \t]*cell[ \t]*\(/)
                state = "body"
            if (state == "head") {
                if (file == 1) {
                    if (before == 0 && line ~ /^[ \t]*library[ \t]*\(/)
                        sub(/\([^)]*\)/, "(" name ")", line)
                    if (before == 1 && match(line, /(lu_table_template|power_lut_template)[ \t]*\([^)]*\)/))
                        seen[substr(line, RSTART, RLENGTH)] = 1
                    print line
                } else {
                    if (before == 1 && match(line, /(lu_table_template|power_lut_template)[ \t]*\([^)]*\)/)) {
                        key = substr(line, RSTART, RLENGTH)
                        copying = !(key in seen)
                        seen[key] = 1
                    }
                    if (copying && before >= 1) print line
                    if (depth == 1) copying = 0
                }
                next
            }
            if (depth == 0) next
            print line > body
        }'
    cat "$body"
    echo "}"
    rm -f "$body"
}

for corner in SS TT FF; do
    for flavour in LVT RVT SLVT; do
        sources=()
        for group in AO INVBUF OA SEQ SIMPLE; do
            # SIMPLE_RVT_FF has a second, later release; keep the set alike across corners
            file=$(ls "$lib"/asap7sc7p5t_${group}_${flavour}_${corner}_nldm_2*.lib* | sort | head -1)
            sources+=("$file")
        done
        merge_liberty "asap7sc7p5t_${flavour}_${corner}" "${sources[@]}" \
            > "$merged/asap7sc7p5t_${flavour}_${corner}.lib"
        count=$(grep -c "^[ \t]*cell[ \t]*(" "$merged/asap7sc7p5t_${flavour}_${corner}.lib")
        expected=$(for file in "${sources[@]}"; do zcat -f "$file"; done | grep -c "^[ \t]*cell[ \t]*(")
        if [ "$count" != "$expected" ]; then
            echo "setup_platform: $flavour $corner merged $count cells of $expected" >&2
            exit 1
        fi
    done
done

# Macros have a typical view only, used at every corner
for macro in fakeram_256x128 fakeregfile_64x64; do
    cp "$lib/$macro.lib" "$merged/$macro.lib"
done

# Nothing of the withdrawn macro may be left. Every file is read whole,
# decompressed and as text, so that a GDS or a gzipped Liberty naming it fails
# too. grep -c reads to the end, where grep -q would end the pipe early and
# pipefail would take that for no match.
left=$(find "$out" -name "*${withdrawn}*")
files=0
while IFS= read -r -d '' file; do
    files=$((files + 1))
    if ! zcat -f -- "$file" > /dev/null; then
        echo "setup_platform: cannot read $file" >&2
        exit 1
    elif zcat -f -- "$file" | grep -a -c -- "$withdrawn" > /dev/null; then
        left+="${left:+$'\n'}$file"
    fi
done < <(find "$out" \( -type f -o -type l \) -print0)

if [ "$files" -eq 0 ]; then
    echo "setup_platform: no file found in $out" >&2
    exit 1
fi
if [ -n "$left" ]; then
    echo "setup_platform: $withdrawn is still in $out:" >&2
    echo "$left" >&2
    exit 1
fi
echo "setup_platform: none of the $files files in $out names $withdrawn"

echo "platform ready in $out"
