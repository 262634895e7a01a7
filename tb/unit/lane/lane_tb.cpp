// Lane unit testbench: drives reorder writes, maps and lane starts from the vector file
// and checks every output word, the state written back, the flagged counts and the
// report RAM writes.
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <deque>
#include <fstream>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vlane_top.h"
#include "Vlane_top__Syms.h"
#include "verilated.h"

#define STATE(p, name) syms.TOP__lane_top__DOT__g_lane__BRA__##p##__KET____DOT__u_lane.name
#define REPORT(p, name) dut->rootp->lane_top__DOT__g_lane__BRA__##p##__KET____DOT__u_report__DOT__##name

namespace {

constexpr int kPorts = 4;
constexpr int kSize = 2048;
constexpr int kSymbolCycles = 4608;
constexpr int kFirstStart = 6000;

struct PortSymbol {
  std::vector<uint64_t> bins;
  std::vector<uint32_t> map;
  std::vector<uint32_t> words;
  std::vector<uint64_t> state;
  std::vector<uint32_t> report;
};

struct Symbol {
  int index = 0;
  int valid = 0;
  int banks = 0;
  long after = 0;
  PortSymbol port[kPorts];
};

std::vector<uint64_t> read_hex_line(std::istream& in) {
  std::string line;
  std::getline(in, line);
  std::istringstream fields(line);
  std::vector<uint64_t> values;
  std::string token;
  while (fields >> token) values.push_back(std::stoull(token, nullptr, 16));
  return values;
}

std::vector<Symbol> load(const char* path, int& reset_symbol, long* registers) {
  std::ifstream in(path);
  if (!in) {
    std::fprintf(stderr, "cannot open %s\n", path);
    std::exit(2);
  }
  std::string word;
  int count = 0;
  in >> word >> count >> reset_symbol;
  for (int k = 0; k < 8; k++) in >> registers[k];
  in.ignore(1 << 20, '\n');
  std::vector<Symbol> symbols(count);
  for (auto& symbol : symbols) {
    // an optional fifth field starts the lanes that many core cycles after the previous start
    std::string line;
    std::getline(in, line);
    std::istringstream fields(line);
    fields >> word >> symbol.index >> symbol.valid >> symbol.banks;
    if (!(fields >> symbol.after)) symbol.after = 0;
    for (auto& port : symbol.port) {
      port.bins = read_hex_line(in);
      auto map = read_hex_line(in);
      port.map.assign(map.begin(), map.end());
      auto words = read_hex_line(in);
      if (words.empty() || words.size() != words[0] + 1) {
        std::fprintf(stderr, "bad word line in %s\n", path);
        std::exit(2);
      }
      port.words.assign(words.begin() + 1, words.end());
      port.state = read_hex_line(in);
      auto report = read_hex_line(in);
      if (report.empty() || report.size() != report[0] + 1) {
        std::fprintf(stderr, "bad report line in %s\n", path);
        std::exit(2);
      }
      port.report.assign(report.begin() + 1, report.end());
      if (port.bins.size() != kSize || port.map.size() != kSize || port.state.size() != kSize) {
        std::fprintf(stderr, "short symbol in %s\n", path);
        std::exit(2);
      }
    }
  }
  return symbols;
}

void set_bits(uint32_t* words, int lsb, int width, uint64_t value) {
  for (int b = 0; b < width; b++) {
    int bit = lsb + b;
    uint32_t mask = 1u << (bit % 32);
    if ((value >> b) & 1) words[bit / 32] |= mask;
    else words[bit / 32] &= ~mask;
  }
}

uint64_t get_bits(const uint32_t* words, int lsb, int width) {
  uint64_t value = 0;
  for (int b = 0; b < width; b++) value |= uint64_t((words[(lsb + b) / 32] >> ((lsb + b) % 32)) & 1) << b;
  return value;
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  const char* vectors = argc > 1 ? argv[1] : "vectors.txt";
  // mode 1 plants a wrong expected word, mode 2 restarts the lanes early in one symbol,
  // mode 3 starts the lanes while they clear their state after the device reset,
  // mode 4 plants a wrong expected state entry, mode 5 a wrong expected report word
  int mode = argc > 2 ? std::atoi(argv[2]) : 0;
  int reset_symbol = -1;
  long registers[8];
  auto symbols = load(vectors, reset_symbol, registers);
  long reset_cycle = reset_symbol < 0 ? -1 : kFirstStart + long(reset_symbol) * kSymbolCycles + 1500;
  int stats_expected = int(symbols.size()) - (reset_symbol < 0 ? 0 : 1);

  if (mode == 1) symbols[3].port[1].words[100] ^= 1u << 20;
  if (mode == 4 && symbols.size() > 10) symbols[10].port[0].state[0] ^= 1u << 2;
  if (mode == 5)
    for (auto& symbol : symbols)
      if (symbol.port[2].report.size() > 2) {
        symbol.port[2].report[2] ^= 1u << 31;
        break;
      }

  auto dut = std::make_unique<Vlane_top>();
  auto& syms = *dut->rootp->vlSymsp;

  uint32_t map_memory[kPorts][2][kSize] = {};
  std::deque<uint32_t> expected[kPorts];
  std::deque<std::pair<uint32_t, uint32_t>> report_expected[kPorts];
  std::vector<int> expected_flags[kPorts];
  std::mt19937 random(7);

  // a_on, a_off, k_s, k_f, trim, noise_bias, llr_offset, report_min
  {
    uint32_t* p = dut->params.data();
    set_bits(p, 81, 5, registers[7]);
    set_bits(p, 65, 16, registers[0]);
    set_bits(p, 49, 16, registers[1]);
    set_bits(p, 46, 3, registers[2]);
    set_bits(p, 43, 3, registers[3]);
    set_bits(p, 32, 11, registers[4]);
    set_bits(p, 16, 16, registers[5]);
    set_bits(p, 0, 16, registers[6]);
  }

  const long end_cycle = kFirstStart + long(symbols.size() + 1) * kSymbolCycles;
  long core_cycle = 0, lane_cycle = 0;
  long core_time = 0, lane_time = 7;
  const long core_period = 30, lane_period = 40;
  long mismatches = 0, state_mismatches = 0, flag_mismatches = 0, report_mismatches = 0;
  long checked = 0, state_checked = 0, report_checked = 0, reports = 0;
  long start_cycle = -1, first_word_latency = -1;
  int stats_seen = 0;
  std::vector<long> state_writes(kPorts, 0);
  int state_symbol[kPorts] = {0, 0, 0, 0};
  std::vector<long> first_write(symbols.size(), -1), last_write(symbols.size(), -1);

  dut->core_rst = 1;
  dut->lane_resets = 0x1f;
  dut->eval();

  while (core_cycle < end_cycle) {
    bool core_edge = core_time <= lane_time;
    bool lane_edge = lane_time <= core_time;
    uint32_t map_address = dut->map_raddr;
    uint32_t map_banks = dut->map_rbank;

    if (core_edge) {
      for (int p = 0; p < kPorts; p++) {
        bool pop = (dut->word_rd >> p) & 1;
        bool empty = (dut->word_empty >> p) & 1;
        if (pop && !empty) {
          uint32_t got = dut->word_data[p];
          if (expected[p].empty()) {
            if (mismatches++ < 10) std::printf("port %d: unexpected word %08x\n", p, got);
          } else {
            uint32_t want = expected[p].front();
            expected[p].pop_front();
            checked++;
            if (got != want && mismatches++ < 10)
              std::printf("port %d: word %08x, model %08x (%zu left)\n", p, got, want, expected[p].size());
          }
        }
      }
      dut->core_clk = 1;
    }
    if (lane_edge) dut->lane_clk = 1;
    dut->eval();

    if (lane_edge) {
      for (int p = 0; p < kPorts; p++)
        dut->map_rdata = (dut->map_rdata & ~(0xFFu << (8 * p))) |
                         (map_memory[p][(map_banks >> p) & 1][map_address & 2047] << (8 * p));

      // state write of the coming edge, in index order
      const bool we[kPorts] = {STATE(0, state_we) != 0, STATE(1, state_we) != 0,
                               STATE(2, state_we) != 0, STATE(3, state_we) != 0};
      const uint64_t data[kPorts] = {STATE(0, state_wdata), STATE(1, state_wdata),
                                     STATE(2, state_wdata), STATE(3, state_wdata)};
      const uint32_t address[kPorts] = {STATE(0, state_waddr), STATE(1, state_waddr),
                                        STATE(2, state_waddr), STATE(3, state_waddr)};
      for (int p = 0; p < kPorts; p++) {
        if (!we[p]) continue;
        if (state_symbol[p] >= int(symbols.size())) {
          if (state_mismatches++ < 10) std::printf("port %d: state write past the last symbol\n", p);
          continue;
        }
        uint64_t want = symbols[state_symbol[p]].port[p].state[address[p]];
        if (p == 0) {
          if (state_writes[p] == 0) first_write[state_symbol[p]] = lane_cycle;
          last_write[state_symbol[p]] = lane_cycle;
        }
        state_checked++;
        if (data[p] != want && state_mismatches++ < 10)
          std::printf("symbol %d port %d index %u: state %016llx, model %016llx\n", state_symbol[p], p,
                      address[p], (unsigned long long)data[p], (unsigned long long)want);
        if (++state_writes[p] == kSize) {
          state_writes[p] = 0;
          state_symbol[p]++;
        }
      }
      // report RAM write of the coming edge, entries in index order and then the header
      const bool report_we[kPorts] = {REPORT(0, write_enable) != 0, REPORT(1, write_enable) != 0,
                                      REPORT(2, write_enable) != 0, REPORT(3, write_enable) != 0};
      const uint32_t report_address[kPorts] = {REPORT(0, write_address), REPORT(1, write_address),
                                               REPORT(2, write_address), REPORT(3, write_address)};
      const uint32_t report_data[kPorts] = {REPORT(0, write_data), REPORT(1, write_data),
                                            REPORT(2, write_data), REPORT(3, write_data)};
      for (int p = 0; p < kPorts; p++) {
        if (!report_we[p]) continue;
        if (report_expected[p].empty()) {
          if (report_mismatches++ < 10)
            std::printf("port %d: unexpected report write %03x %08x\n", p, report_address[p], report_data[p]);
          continue;
        }
        auto want = report_expected[p].front();
        report_expected[p].pop_front();
        report_checked++;
        if ((report_address[p] != want.first || report_data[p] != want.second) && report_mismatches++ < 10)
          std::printf("port %d: report write %03x %08x, model %03x %08x\n", p, report_address[p], report_data[p],
                      want.first, want.second);
      }
      lane_cycle++;
      lane_time += lane_period;
    }

    if (core_edge) {
      core_cycle++;
      core_time += core_period;
      if (core_cycle == 20) dut->core_rst = 0;
      if (core_cycle == 24) dut->lane_resets = 0;

      // device reset in mid-symbol: that symbol's remaining words, state and count are lost
      if (core_cycle == reset_cycle) {
        dut->core_rst = 1;
        dut->lane_resets = 0x1f;
        for (int p = 0; p < kPorts; p++) {
          expected[p].clear();
          expected_flags[p].erase(expected_flags[p].begin() + reset_symbol);
          report_expected[p].clear();
          state_writes[p] = 0;
          state_symbol[p] = reset_symbol + 1;
        }
      }
      if (core_cycle == reset_cycle + 40) dut->core_rst = 0;
      if (core_cycle == reset_cycle + 43) dut->lane_resets = 0;

      dut->lane_start = 0;
      dut->rb_we = 0;
      for (size_t s = 0; s < symbols.size(); s++) {
        long base = kFirstStart + long(s) * kSymbolCycles;
        const Symbol& symbol = symbols[s];
        long start = mode == 3 && int(s) == reset_symbol + 1 ? reset_cycle + 1000 : base;
        if (symbol.after > 0) start = base - kSymbolCycles + symbol.after;
        long offset = core_cycle - (base - kSymbolCycles + 300);
        if (offset >= 0 && offset < kSize) {
          dut->rb_we = 0xF;
          for (int p = 0; p < kPorts; p++) {
            set_bits(dut->rb_data.data(), 36 * p, 36, symbol.port[p].bins[offset]);
            dut->rb_addr = (dut->rb_addr & ~(0xFFFull << (12 * p))) |
                           (uint64_t(((symbol.index & 1) << 11) | offset) << (12 * p));
          }
        }
        if (core_cycle == base - 4000) {
          uint32_t* d = dut->desc.data();
          set_bits(d, 56, 16, symbol.index);
          set_bits(d, 52, 4, symbol.valid);
          set_bits(d, 48, 4, symbol.banks);
          for (int p = 0; p < kPorts; p++) set_bits(d, 12 * p, 12, symbol.port[p].words.size());
        }
        if (core_cycle == start - 10) {
          for (int p = 0; p < kPorts; p++) {
            int bank = (symbol.banks >> p) & 1;
            for (int i = 0; i < kSize; i++) map_memory[p][bank][i] = symbol.port[p].map[i];
            int flags = 0;
            for (uint32_t w : symbol.port[p].words) {
              expected[p].push_back(w);
              flags += (w >> 1) & 1;
            }
            expected_flags[p].push_back(flags);
            const auto& report = symbol.port[p].report;
            if (report.empty()) continue;
            if (p == 0) reports++;
            uint32_t base = ((symbol.index >> 4) & 1) * 128;
            for (size_t w = 2; w < report.size(); w++) report_expected[p].emplace_back(base + w, report[w]);
            report_expected[p].emplace_back(base, report[0]);
            report_expected[p].emplace_back(base + 1, report[1]);
          }
        }
        if (core_cycle == start || (mode == 2 && s == 2 && core_cycle == base + 40)) {
          dut->lane_start = 1;
          start_cycle = core_cycle;
        }
      }

      if (start_cycle >= 0 && first_word_latency < 0 && !(dut->word_empty & 1) && start_cycle == kFirstStart + kSymbolCycles)
        first_word_latency = core_cycle - start_cycle;

      if (dut->stats_update) {
        for (int p = 0; p < kPorts; p++) {
          int got = int((dut->flagged_count >> (12 * p)) & 0xFFF);
          int want = stats_seen < int(expected_flags[p].size()) ? expected_flags[p][stats_seen] : -1;
          if (got != want && flag_mismatches++ < 10)
            std::printf("symbol %d port %d: flagged count %d, model %d\n", stats_seen, p, got, want);
        }
        stats_seen++;
      }

      uint32_t pops = 0;
      for (int p = 0; p < kPorts; p++)
        if (random() % 10 < 7) pops |= 1u << p;
      dut->word_rd = pops;
      dut->core_clk = 0;
    }
    if (lane_edge) dut->lane_clk = 0;
    dut->eval();
  }

  long left = 0, report_left = 0;
  for (int p = 0; p < kPorts; p++) left += expected[p].size();
  for (int p = 0; p < kPorts; p++) report_left += report_expected[p].size();
  std::printf("words checked %ld, mismatches %ld, words missing %ld\n", checked, mismatches, left);
  std::printf("flagged counts %d symbols, mismatches %ld\n", stats_seen, flag_mismatches);
  std::printf("first word of symbol 1 readable %ld core cycles after lane_start\n", first_word_latency);
  std::printf("state entries checked %ld, mismatches %ld\n", state_checked, state_mismatches);
  std::printf("report symbols %ld, report words checked %ld, mismatches %ld, missing %ld\n", reports,
              report_checked, report_mismatches, report_left);
  // both writes are at the same stage, so their distance is that of the two issues
  for (size_t s = 1; s < symbols.size(); s++)
    if (symbols[s].after > 0)
      std::printf("symbol %zu: index 0 issued %ld lane cycles after index 2047 of symbol %zu\n", s,
                  first_write[s] - last_write[s - 1], s - 1);
  std::printf("fifo high water %llu %llu %llu %llu, hazard %d\n",
              (unsigned long long)(dut->fifo_high_water & 0xFFF),
              (unsigned long long)((dut->fifo_high_water >> 12) & 0xFFF),
              (unsigned long long)((dut->fifo_high_water >> 24) & 0xFFF),
              (unsigned long long)((dut->fifo_high_water >> 36) & 0xFFF), dut->hazard_error);
  bool asserted = Verilated::threadContextp()->errorCount() > 0 || Verilated::threadContextp()->gotError();
  if (mode == 3) {
    std::printf("lane start while clearing: hazard flag %d\n", dut->hazard_error);
    std::printf("%s\n", dut->hazard_error ? "PASS" : "FAIL");
    return dut->hazard_error ? 0 : 1;
  }
  if (mode == 2) {
    std::printf("early lane start: hazard flag %d, state assertion %s\n", dut->hazard_error,
                asserted ? "fired" : "silent");
    bool pass = dut->hazard_error && asserted;
    std::printf("%s\n", pass ? "PASS" : "FAIL");
    return pass ? 0 : 1;
  }
  bool pass = !asserted && mismatches == 0 && left == 0 && flag_mismatches == 0 && stats_seen == stats_expected &&
              state_mismatches == 0 && report_mismatches == 0 && report_left == 0 && !dut->hazard_error;
  std::printf("%s\n", pass ? "PASS" : "FAIL");
  dut->final();
  return pass ? 0 : 1;
}
