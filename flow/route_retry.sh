# route_retry LOG PINS COMMAND...: runs COMMAND, an openroad session that
# ends with route_changed_nets (flow/tcl/route_changed.tcl), with CLEAR_PINS
# set to the file PINS, its output in LOG_N.log for attempt N. The router can
# stop with DRT-1231 on a pin of a net that no repair touched; the pin's net
# then loses its wires too and the session runs again, at most four times
# and never twice for the same pin. Sourced by the stages' drivers.
route_retry() {
    prefix=$1
    pins=$2
    shift 2
    rm -f "$pins" "$prefix"_*.log
    touch "$pins"
    attempt=1
    while :; do
        log=${prefix}_$attempt.log
        if env CLEAR_PINS="$pins" "$@" > "$log" 2>&1; then
            return 0
        fi
        pin=$(sed -n 's/^\[ERROR DRT-1231\] Pin \(.*\) does not have access point$/\1/p' "$log" | head -1)
        if [ -z "$pin" ] || [ $attempt -ge 4 ] || grep -qxF "$pin" "$pins"; then
            tail -30 "$log"
            echo "route_retry: the route failed (attempt $attempt, see $log)"
            return 1
        fi
        echo "route_retry: DRT-1231 on $pin, its net loses its wires (attempt $attempt)"
        printf '%s\n' "$pin" >> "$pins"
        attempt=$((attempt + 1))
    done
}
