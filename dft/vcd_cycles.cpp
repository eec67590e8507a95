// The switching of each clk cycle of a VCD dump, for dft/test_power.py. A cycle runs from one rising edge of clk to
// the next, between from_ns and to_ns. Each cycle's switching nets are counted, with the SRAM enables that are high in
// it, and the cycles that rank highest by switching nets + weight x enables high keep their activity: each switching
// driver with its transitions, and each SRAM driver that holds with its value.
//
// usage: vcd_cycles CODES VCD FROM_NS TO_NS KEEP WEIGHT OUT
// CODES: first line "clock CODE"; then "var CODE D0 D1 ..." for each dumped variable of the block, most significant
// bit first, Dk the driver index of bit k or -1; then "sram I" for each driver of an SRAM input, "enable I" for each
// driver of an SRAM enable pin and "flop I" for each flip-flop output. OUT: "cycles N", then one line "cycle K TIME_PS
// SWITCHING ENABLED FLOPS" per cycle, then "keep K i:n:0.5 ... i:0:v" for each kept cycle.

#include <algorithm>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <fstream>
#include <iostream>
#include <sstream>
#include <string>
#include <unordered_map>
#include <vector>

struct Var {
  std::vector<int> drivers;
  std::string value;
};

int main(int argc, char** argv) {
  if (argc != 8) {
    std::cerr << "usage: vcd_cycles CODES VCD FROM_NS TO_NS KEEP WEIGHT OUT\n";
    return 2;
  }
  const double from_ps = atof(argv[3]) * 1000.0, to_ps = atof(argv[4]) * 1000.0;
  const size_t keep = static_cast<size_t>(atoi(argv[5]));
  const long weight = atol(argv[6]);
  std::unordered_map<std::string, Var> vars;
  std::string clock;
  int drivers = 0;
  std::vector<int> sram_list, enable_list, flop_list;
  {
    std::ifstream codes(argv[1]);
    std::string line;
    while (std::getline(codes, line)) {
      std::istringstream in(line);
      std::string kind;
      in >> kind;
      if (kind == "clock") {
        in >> clock;
      } else if (kind == "var") {
        std::string code;
        in >> code;
        Var& var = vars[code];
        int d;
        while (in >> d) {
          var.drivers.push_back(d);
          drivers = std::max(drivers, d + 1);
        }
      } else if (kind == "sram") {
        int d;
        in >> d;
        sram_list.push_back(d);
        drivers = std::max(drivers, d + 1);
      } else if (kind == "enable") {
        int d;
        in >> d;
        enable_list.push_back(d);
      } else if (kind == "flop") {
        int d;
        in >> d;
        flop_list.push_back(d);
        drivers = std::max(drivers, d + 1);
      }
    }
  }
  if (clock.empty()) {
    std::cerr << "no clock code\n";
    return 1;
  }
  std::vector<int> counts(drivers, 0), touched;
  std::vector<char> is_sram(drivers, 0), sram_value(drivers, 0), is_flop(drivers, 0);
  for (int d : sram_list) is_sram[d] = 1;
  for (int d : flop_list) is_flop[d] = 1;
  struct Kept {
    long score;
    long index;
    std::string activity;
  };
  std::vector<Kept> kept;
  FILE* out = fopen(argv[7], "w");
  if (!out) return 1;
  std::vector<std::string> summary;
  std::ifstream vcd(argv[2]);
  std::string line;
  bool body = false, started = false;
  double now = 0;
  long cycle = 0;
  auto close_cycle = [&]() {
    int enabled = 0;
    for (int d : enable_list) {
      if (counts[d] > 0 || sram_value[d]) enabled++;
    }
    long score = static_cast<long>(touched.size()) + weight * enabled;
    int flops = 0;
    for (int d : touched) flops += is_flop[d];
    char buffer[160];
    snprintf(buffer, sizeof buffer, "cycle %ld %.0f %zu %d %d", cycle, now, touched.size(), enabled, flops);
    summary.push_back(buffer);
    bool take = kept.size() < keep || score > kept.front().score;
    if (take) {
      std::string activity;
      std::sort(touched.begin(), touched.end());
      for (int d : touched) activity += " " + std::to_string(d) + ":" + std::to_string(counts[d]) + ":0.5";
      for (int d : sram_list) {
        if (counts[d] == 0) activity += " " + std::to_string(d) + ":0:" + (sram_value[d] ? "1" : "0");
      }
      auto later = [](const Kept& a, const Kept& b) { return a.score > b.score || (a.score == b.score && a.index < b.index); };
      kept.push_back({score, cycle, activity});
      std::push_heap(kept.begin(), kept.end(), later);
      if (kept.size() > keep) {
        std::pop_heap(kept.begin(), kept.end(), later);
        kept.pop_back();
      }
    }
    for (int d : touched) counts[d] = 0;
    touched.clear();
    cycle++;
  };
  while (std::getline(vcd, line)) {
    if (!body) {
      if (line.compare(0, 15, "$enddefinitions") == 0) body = true;
      continue;
    }
    if (line.empty()) continue;
    char head = line[0];
    if (head == '#') {
      now = atof(line.c_str() + 1);
      if (now > to_ps) break;
      continue;
    }
    std::string code, bits;
    if (head == '0' || head == '1' || head == 'x' || head == 'z') {
      code = line.substr(1);
      bits = std::string(1, head);
    } else if (head == 'b') {
      size_t space = line.find(' ');
      bits = line.substr(1, space - 1);
      code = line.substr(space + 1);
    } else {
      continue;
    }
    if (code == clock) {
      if (bits == "1" && now >= from_ps) {
        if (started) close_cycle();
        started = true;
      }
      continue;
    }
    auto found = vars.find(code);
    if (found == vars.end()) continue;
    Var& var = found->second;
    const size_t width = var.drivers.size();
    std::string value = bits.size() < width ? std::string(width - bits.size(), '0') + bits : bits;
    for (size_t k = 0; k < width; k++) {
      int d = var.drivers[k];
      if (d < 0) continue;
      if (is_sram[d]) sram_value[d] = value[k] == '1';
      if (started && !var.value.empty() && var.value[k] != value[k]) {
        if (counts[d]++ == 0) touched.push_back(d);
      }
    }
    var.value = value;
  }
  fprintf(out, "cycles %zu\n", summary.size());
  for (const std::string& s : summary) fprintf(out, "%s\n", s.c_str());
  std::sort(kept.begin(), kept.end(), [](const Kept& a, const Kept& b) { return a.score > b.score; });
  for (const Kept& k : kept) fprintf(out, "keep %ld%s\n", k.index, k.activity.c_str());
  fclose(out);
  return 0;
}
