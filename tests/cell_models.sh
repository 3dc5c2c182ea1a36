# Kit cell models for the timed simulations

# Write the kit's models for every threshold flavor into a folder
# The kit has models of the regular threshold only, and the flavors differ in timing alone. With
# "release", the scan flops' D checks lose their notifier, because a D pin miss cannot corrupt a
# flop whose scan enable selects SI, and the model would turn the flop to X.
write_cell_models() {
  local models=$1 build=$2 mode=${3:-keep}
  local flavor file
  for flavor in R L SL; do
    for file in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v; do
      if [ "$flavor" = R ]; then
        cat "$file"
      else
        sed -e '/^primitive/,/^endprimitive/d' -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavor/g" "$file"
      fi
    done | if [ "$mode" = release ]; then
      sed -e '/^module SDF/,/^endmodule/s/\(\$setuphold ([a-z]*edge CLK[^,]*, [a-z]*edge D\( &&& [a-z0-9]*\)\?, [^,]*, [^,]*, \)notifier/\1/'
    else
      cat
    fi > "$build/cells_$flavor.v"
  done
}
