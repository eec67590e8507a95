#!/usr/bin/env bash
# The base's preprocessed RTL against release 1.8's. With no argument, each file of design.json is preprocessed
# without CPE_TPL2 and its MD5 sum compared with signoff/release18_rtl.md5. With --write COMMIT, that file is
# written from the sources of COMMIT. With --define, the files are preprocessed with CPE_TPL2, which must fail.
set -euo pipefail
cd "$(dirname "$0")/.."

files=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
record=signoff/release18_rtl.md5

preprocess() {
    verilator -E -P "$@" 2>/dev/null | md5sum | cut -d' ' -f1
}

if [[ ${1:-} == --write ]]; then
    commit=$2
    scratch=$(mktemp -d)
    {
        echo "# MD5 of each base RTL file preprocessed without CPE_TPL2 at release 1.8 ($commit),"
        echo "# written by scripts/base_rtl_check.sh --write $commit"
        for file in $files; do
            git show "$commit:$file" > "$scratch/$(basename "$file")"
            echo "$(preprocess "$scratch/$(basename "$file")") $file"
        done
    } > $record
    rm -rf "$scratch"
    exit 0
fi

defines=()
[[ ${1:-} == --define ]] && defines=(-DCPE_TPL2)
status=0
checked=0
while read -r sum file; do
    [[ $sum == \#* ]] && continue
    now=$(preprocess "${defines[@]}" "$file")
    checked=$((checked + 1))
    if [[ $now != "$sum" ]]; then
        echo "FAIL base-rtl: $file preprocesses to $now, release 1.8 $sum"
        status=1
    fi
done < $record
[[ $checked -eq $(wc -w <<< "$files") ]] || { echo "FAIL base-rtl: $checked of $(wc -w <<< "$files") files in $record"; exit 1; }
[[ $status -eq 0 ]] && echo "PASS base-rtl: $checked files preprocess as at release 1.8"
exit $status
