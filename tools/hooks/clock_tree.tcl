# Clock tree with a skew bound

# laypnr's tree builder spends skew on setup unless -max_skew bounds it
clock_tree_synthesis {*}$tree_options -max_skew $tree_skew_limit
