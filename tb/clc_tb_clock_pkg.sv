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

  // Gates judged by the gate monitors. Only a build that binds the
  // monitors registers any, so the plain bench reports none.
  string  monitor_kind[$];
  string  monitor_group[$];
  string  monitor_name[$];
  longint monitor_judged[$];
  longint monitor_failed[$];

  function automatic int add_monitor(string kind, string group, string name);
    monitor_kind.push_back(kind);
    monitor_group.push_back(group);
    monitor_name.push_back(name);
    monitor_judged.push_back(0);
    monitor_failed.push_back(0);
    return monitor_kind.size() - 1;
  endfunction

  // Print each group with its count of judged events
  function automatic void report_monitors();
    string  seen[$];
    string  label;
    bit     found;
    int     members;
    int     idle;
    int     rule_groups;
    longint judged;
    longint failed;
    longint rule_pulses;
    longint rule_failed;
    string  idle_names;

    // List the groups in a fixed order, whatever order the monitors started in
    foreach (monitor_kind[i]) begin
      label = {monitor_kind[i], ", ", monitor_group[i]};
      found = 0;
      foreach (seen[k]) if (seen[k] == label) found = 1;
      if (!found) seen.push_back(label);
    end
    seen.sort();

    rule_groups = 0;
    rule_pulses = 0;
    rule_failed = 0;
    foreach (seen[i]) begin
      label = seen[i];
      members = 0;
      idle = 0;
      judged = 0;
      failed = 0;
      idle_names = "";
      foreach (monitor_kind[j]) begin
        if ({monitor_kind[j], ", ", monitor_group[j]} != label) continue;
        if ($test$plusargs("monitor_gates")) $display("monitor: %s %0d", monitor_name[j], monitor_judged[j]);
        members++;
        judged += monitor_judged[j];
        failed += monitor_failed[j];
        if (monitor_judged[j] == 0) begin
          idle++;
          if (idle <= 3) idle_names = {idle_names, " ", monitor_name[j]};
        end
      end
      $display("monitor: %s: %0d bound, %0d judged, %0d failed, %0d never judged%s", label, members, judged, failed,
               idle, idle_names);
      if (label.substr(0, 10) == "enable rule") begin
        rule_groups++;
        rule_pulses += judged;
        rule_failed += failed;
      end
    end

    if (rule_groups == 0) begin
      $display("monitor: no enable rule bound (a netlist, a flattened design or the plain bench), so this run is not monitored");
    end else begin
      $display("monitor: enable rules bound for %0d gate groups, %0d gate pulses judged, %0d outside their rule",
               rule_groups, rule_pulses, rule_failed);
    end
  endfunction

endpackage
