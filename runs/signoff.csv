name,figure,value
harmonium,bench_tree_cycles,4.74
