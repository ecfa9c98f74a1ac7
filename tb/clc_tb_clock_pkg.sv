// Register file clock record
package clc_tb_clock_pkg;

  // Rising clock edges of each register file model, by instance name
  longint clock_edges[string];

  function automatic void add_register_file(string name);
    if (!clock_edges.exists(name)) clock_edges[name] = 0;
  endfunction

  function automatic void count_clock_edge(string name);
    if (clock_edges.exists(name)) clock_edges[name]++;
    else clock_edges[name] = 1;
  endfunction

endpackage
