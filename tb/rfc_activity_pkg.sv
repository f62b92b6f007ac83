// Gated clock edges and SRAM enables counted in every lane by monitors bound to the kit cells.
package rfc_activity_pkg;

  // One entry for each clock gate or SRAM macro found in a lane
  int          gate_lane [$];
  string       gate_name [$];
  int unsigned gate_edges [$];
  int          sram_lane [$];
  string       sram_name [$];
  int unsigned sram_enables [$];

  // Lane number in a path through u_lane_<n>, or -1
  function automatic int lane_of(string path);
    for (int start = 0; start + 8 < path.len(); start++) begin
      if (path.substr(start, start + 6) == "u_lane_" && path[start + 7] >= "0" && path[start + 7] <= "9"
          && path[start + 8] == ".") begin
        return path[start + 7] - "0";
      end
    end
    return -1;
  endfunction

  // The wrapper instance below the lane, without the cell and the monitor
  function automatic string name_below_lane(string path);
    int first;
    int last;
    int dots;
    first = 0;
    for (int start = 0; start + 8 < path.len(); start++) begin
      if (path.substr(start, start + 6) == "u_lane_" && path[start + 8] == ".") begin
        first = start + 9;
        break;
      end
    end
    last = path.len() - 1;
    dots = 0;
    while (last > first && dots < 2) begin
      if (path[last] == ".") begin
        dots++;
      end
      last--;
    end
    return path.substr(first, last);
  endfunction

  function automatic int add_gate(string path);
    int lane;
    lane = lane_of(path);
    if (lane < 0) begin
      return -1;
    end
    gate_lane.push_back(lane);
    gate_name.push_back(name_below_lane(path));
    gate_edges.push_back(0);
    return gate_edges.size() - 1;
  endfunction

  function automatic int add_sram(string path);
    int lane;
    lane = lane_of(path);
    if (lane < 0) begin
      return -1;
    end
    sram_lane.push_back(lane);
    sram_name.push_back(name_below_lane(path));
    sram_enables.push_back(0);
    return sram_enables.size() - 1;
  endfunction

  function automatic void clear();
    foreach (gate_edges[entry]) begin
      gate_edges[entry] = 0;
    end
    foreach (sram_enables[entry]) begin
      sram_enables[entry] = 0;
    end
  endfunction

endpackage
