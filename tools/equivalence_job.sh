# sourced by the equivalence scripts

# the libraries, unpacked into FOLDER, and their names as the job lists them
unpack_libraries() {
    local folder=$1 library plain
    libraries=()
    for library in $SLOW_LIBS $MACRO_LIBS; do
        plain="$folder/$(basename "${library%.gz}")"
        case "$library" in
            *.gz) gzip -dc "$library" > "$plain" ;;
            *) cp "$library" "$plain" ;;
        esac
        libraries+=("$plain")
    done
    liberty_list=$(printf "'in/%s', " "${libraries[@]##*/}" | sed 's/, $//')
}

# A job runs in its own folder with its inputs one folder below, as the checker asks.
job_common() {
    echo "verilog_design1_top: $DESIGN"
    echo "verilog_design2_top: $DESIGN"
    echo "liberty_files: [$liberty_list]"
    echo "clock: [clk, ring_clk]"
    echo "control_rule: off"
    echo "constants: {scan_en: 0}"
    echo "ignored_cells: ['$TAP_CELL']"
    echo "threads: $THREADS"
    echo "budget_wall_s: ${EQUIVALENCE_BUDGET:-1800}"
    echo "report_json: report.json"
    echo "log_file: eqcheck.log"
}

# one netlist against another, registers free
prove_netlists() {
    local job=$1 golden=$2 candidate=$3
    mkdir -p "$job/in"
    cp "${libraries[@]}" "$job/in/"
    cp "$golden" "$job/in/golden.v"
    cp "$candidate" "$job/in/net.v"
    {
        echo "input_paths: [in/golden.v, in/net.v]"
        echo "mode: settled"
        job_common
    } > "$job/job.yaml"
    (cd "$job" && eqcheck --config job.yaml)
}
