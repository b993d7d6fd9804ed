# Ties the scan input of the 1000th scan flop low, which cuts one chain in two.
# The scan shift simulation must then fail on that chain.
/\.SCD\(/ && ++links == 1000 {
    sub(/\.SCD\([^)]*\)/, ".SCD(1'b0)")
}
{
    print
}
