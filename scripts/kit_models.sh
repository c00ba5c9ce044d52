# ------------------------------------------------------------------------------
# kit_models.sh    ASAP7 cell model files for netlist simulation
# ------------------------------------------------------------------------------
# Sourced by the netlist checks, which define fail(). Sets kit_models to the
# platform's RVT model file of each cell group and its empty.v. The kit ships
# RVT models only, and the function is the same in every flavour.
find_kit_models() {
  [ -n "${FLOW_HOME:-}" ] || fail "FLOW_HOME not set"
  local kit=$FLOW_HOME/platforms/asap7/verilog/stdcell
  local group found
  kit_models=()
  for group in AO INVBUF OA SEQ SIMPLE; do
    found=("$kit"/asap7sc7p5t_${group}_RVT_TT_*.v)
    [ ${#found[@]} -eq 1 ] && [ -f "${found[0]}" ] || fail "no single $group cell model under $kit"
    kit_models+=("${found[0]}")
  done
  [ -f "$kit/empty.v" ] || fail "$kit/empty.v missing"
  kit_models+=("$kit/empty.v")
}
