# Clock tree skew bound

# Bound the tree's skew
# The router's tree builder spends skew on timing unless -max_skew bounds it.
lappend ::cts_options -max_skew $::clock_max_skew
puts "clock tree: skew bounded to $::clock_max_skew ps"
