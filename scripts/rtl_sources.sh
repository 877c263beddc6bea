# sourced by the checks that run the RTL: rtl_sources CHECK OUT DESIGN_FILE [PATCH]
# Fills the array sources with the RTL files of the design file. A patch, with paths as in the repository
# (rtl/NAME), is applied to a copy under OUT of the folder that holds those files, and never to the folder.
rtl_sources() {
  local check=$1 out=$2 design_file=$3 patch_file listed folder index
  test -f "$design_file" || { echo "FAIL $check: design file $design_file is missing"; return 1; }
  listed=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' "$design_file") \
    || { echo "FAIL $check: no RTL files in $design_file"; return 1; }
  test -n "$listed" || { echo "FAIL $check: $design_file lists no RTL files"; return 1; }
  mapfile -t sources <<< "$listed"
  if [ $# -gt 3 ]; then
    test -f "$4" || { echo "FAIL $check: no patch $4"; return 1; }
    patch_file=$(realpath "$4")
    folder=$(dirname "${sources[0]}")
    for index in "${!sources[@]}"; do
      if [ "$(dirname "${sources[$index]}")" != "$folder" ]; then
        echo "FAIL $check: the RTL of $design_file spans more than $folder, so a patch has no one copy to go to"
        return 1
      fi
    done
    mkdir -p "$out/copy"
    cp -r "$folder" "$out/copy/rtl"
    patch -p1 -d "$out/copy" --forward --batch < "$patch_file" > "$out/patch.log" \
      || { cat "$out/patch.log"; echo "FAIL $check: the patch does not apply"; return 1; }
    for index in "${!sources[@]}"; do
      sources[$index]=$out/copy/rtl/$(basename "${sources[$index]}")
    done
  fi
}
