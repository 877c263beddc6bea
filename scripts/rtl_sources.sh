# sourced by the checks that run the RTL: rtl_sources CHECK OUT [PATCH]
# Fills the array sources with the RTL files of design.json. With a patch, with paths as in the
# repository, the files come from a patched copy of rtl/ under OUT, and rtl/ itself is never touched.
rtl_sources() {
  local check=$1 out=$2 patch_file index
  test -f design.json || { echo "FAIL $check: design.json is missing"; return 1; }
  mapfile -t sources < <(python3 -c 'import json; print("\n".join(json.load(open("design.json"))["files"]))')
  if [ $# -gt 2 ]; then
    test -f "$3" || { echo "FAIL $check: no patch $3"; return 1; }
    patch_file=$(realpath "$3")
    mkdir -p "$out/copy"
    cp -r rtl "$out/copy/rtl"
    patch -p1 -d "$out/copy" --forward --batch < "$patch_file" > "$out/patch.log" \
      || { cat "$out/patch.log"; echo "FAIL $check: the patch does not apply"; return 1; }
    for index in "${!sources[@]}"; do
      if [ -f "$out/copy/${sources[$index]}" ]; then
        sources[$index]=$out/copy/${sources[$index]}
      fi
    done
  fi
}
