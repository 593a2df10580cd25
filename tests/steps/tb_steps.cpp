// Step stage testbench against the model's candidates, lanes, cycles and unfinished counts
#include "Vtb_steps.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <map>
#include <sstream>
#include <string>
#include <vector>

namespace {

constexpr int kPeriod = 48;  // core cycles per event
constexpr int kFields = 10;
const char* kNames[kFields] = {"cycle", "lane", "middle_id", "middle_rho", "middle_d", "inner_id",
                               "outer_id", "signs", "r", "k"};

struct Slot { int id, d; };

struct Event {
  int number = 0, line = 0;
  int middle_count = -1;
  std::vector<std::vector<int>> middle;
  std::vector<uint32_t> bins[2];             // inner, outer, 12 words each
  std::map<int, Slot> slots[2];               // key 2*cell + slot
  std::vector<std::vector<long>> expected;   // kFields each, t in place of the cycle
  long unfinished = -1;
};

[[noreturn]] void fail(const std::string& why) {
  std::printf("FAIL %s\n", why.c_str());
  std::exit(1);
}

bool read_ints(std::istringstream& in, std::vector<long>& out, size_t n) {
  out.assign(n, 0);
  for (size_t i = 0; i < n; i++)
    if (!(in >> out[i])) return false;
  std::string extra;
  return !(in >> extra);
}

std::vector<uint32_t> parse_hex(const std::string& text) {
  if (text.size() != 96) return {};
  std::vector<uint32_t> words(12, 0);
  for (int i = 0; i < 96; i++) {
    char c = text[95 - i];
    int v = (c >= '0' && c <= '9') ? c - '0' : (c >= 'a' && c <= 'f') ? c - 'a' + 10 : -1;
    if (v < 0) return {};
    words[i / 8] |= uint32_t(v) << (4 * (i % 8));
  }
  return words;
}

std::vector<Event> parse(const std::string& path, int variant) {
  std::ifstream file(path);
  if (!file) fail("cannot open " + path);
  std::vector<Event> events;
  std::string line;
  int number = 0;
  bool ended = false, variant_seen = false;
  auto where = [&]() { return path + ":" + std::to_string(number); };
  while (std::getline(file, line)) {
    number++;
    if (line.empty() || line[0] == '#') continue;
    if (ended) fail(where() + ": line after END");
    std::istringstream in(line);
    std::string tag;
    in >> tag;
    std::vector<long> v;
    if (tag == "VARIANT") {
      std::string name;
      in >> name;
      if (name != (variant ? "B" : "A")) fail(where() + ": vectors of variant " + name);
      variant_seen = true;
    } else if (!variant_seen) {
      fail(where() + ": no VARIANT line before the events");
    } else if (tag == "EVENT" && read_ints(in, v, 1)) {
      events.emplace_back();
      events.back().number = int(v[0]);
      events.back().line = number;
    } else if (tag == "END") {
      ended = true;
    } else if (events.empty()) {
      fail(where() + ": unparsed line (no EVENT yet)");
    } else {
      Event& e = events.back();
      std::string hex;
      if (tag == "MIDDLE" && read_ints(in, v, 1) && v[0] >= 0 && v[0] <= 16) {
        e.middle_count = int(v[0]);
      } else if (tag == "M" && read_ints(in, v, 3)) {
        e.middle.push_back({int(v[0]), int(v[1]), int(v[2])});
      } else if ((tag == "IBINS" || tag == "OBINS") && (in >> hex) && !parse_hex(hex).empty()) {
        e.bins[tag == "OBINS"] = parse_hex(hex);
      } else if ((tag == "I" || tag == "O") && read_ints(in, v, 4) && v[0] >= 0 && v[0] < 48 &&
                 (v[1] == 0 || v[1] == 1)) {
        e.slots[tag == "O"][int(2 * v[0] + v[1])] = {int(v[2]), int(v[3])};
      } else if (tag == "C" && read_ints(in, v, kFields)) {
        e.expected.push_back(v);
      } else if (tag == "U" && read_ints(in, v, 1)) {
        e.unfinished = v[0];
      } else {
        fail(where() + ": unparsed line: " + line);
      }
    }
  }
  if (!ended) fail(path + " has no END");
  for (const Event& e : events) {
    if (e.middle_count < 0 || int(e.middle.size()) != e.middle_count || e.bins[0].empty() ||
        e.bins[1].empty() || e.unfinished < 0)
      fail(path + ":" + std::to_string(e.line) + ": event " + std::to_string(e.number) + " is incomplete");
  }
  if (events.empty()) fail(path + " has no events");
  return events;
}

template <std::size_t N>
void put(VlWide<N>& bus, int low, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    uint32_t mask = 1u << ((low + i) % 32);
    if ((value >> i) & 1) bus[(low + i) / 32] |= mask; else bus[(low + i) / 32] &= ~mask;
  }
}
template <typename T>
void put(T& bus, int low, int width, uint64_t value) {
  for (int i = 0; i < width; i++) {
    T mask = T(1) << (low + i);
    if ((value >> i) & 1) bus |= mask; else bus &= ~mask;
  }
}
template <std::size_t N>
uint64_t get(const VlWide<N>& bus, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) value |= uint64_t((bus[(low + i) / 32] >> ((low + i) % 32)) & 1) << i;
  return value;
}
template <typename T>
uint64_t get(const T& bus, int low, int width) {
  uint64_t value = 0;
  for (int i = 0; i < width; i++) value |= uint64_t((bus >> (low + i)) & 1) << i;
  return value;
}

long sext(uint64_t value, int width) {
  return (value >> (width - 1)) & 1 ? long(value) - (1L << width) : long(value);
}

}  // namespace

int main(int argc, char** argv) {
  Verilated::commandArgs(argc, argv);
  if (argc < 2) fail("usage: Vtb_steps vectors.txt");
  const int variant = TB_VARIANT;
  const int lanes = variant ? 8 : 4;
  std::string path = argv[1];
  std::vector<Event> events = parse(path, variant);

  Vtb_steps top;
  uint32_t noise = 12345;
  auto garbage = [&]() { noise = noise * 1103515245u + 12345u; return noise >> 8; };

  top.clk = 0;
  top.rst = 1;
  top.start = 0;
  for (int i = 0; i < 4; i++) { top.clk = 1; top.eval(); top.clk = 0; top.eval(); }
  top.rst = 0;
  const int step_extra = top.step_extra;

  long candidates = 0, mismatches = 0;
  for (const Event& e : events) {
    auto fields_of = [&](long cycle, int lane, uint64_t word) {
      return std::vector<long>{cycle, lane, long((word >> 51) & 0xFF), long((word >> 46) & 0x1F),
                               long((word >> 41) & 0x1F), long((word >> 33) & 0xFF), long((word >> 25) & 0xFF),
                               long((word >> 22) & 0x7), sext((word >> 12) & 0x3FF, 10), sext(word & 0xFFF, 12)};
    };
    std::vector<std::vector<long>> observed;
    int done_count = 0, done_cycle = -1;
    long unfinished = -1;

    // the slot stores answer one cycle after the address; empty slots hold garbage
    std::vector<uint64_t> slot_data[2];
    for (int side = 0; side < 2; side++) slot_data[side].assign(lanes, 0);

    for (int cycle = 0; cycle < kPeriod; cycle++) {
      top.start = cycle == 0;
      if (cycle == 0) {
        top.middle_count = e.middle_count;
        for (int w = 0; w < 12; w++) {
          top.inner_bins[w] = e.bins[0][w];
          top.outer_bins[w] = e.bins[1][w];
        }
      }
      int address = top.middle_addr;
      if (address < e.middle_count) {
        top.middle_id = e.middle[address][0];
        top.middle_rho = e.middle[address][1];
        top.middle_d = e.middle[address][2];
      } else {
        top.middle_id = garbage() & 0xFF;
        top.middle_rho = garbage() & 0x1F;
        top.middle_d = garbage() & 0x1F;
      }
      top.eval();

      std::vector<uint64_t> next[2];
      for (int side = 0; side < 2; side++)
        for (int lane = 0; lane < lanes; lane++) {
          int cell = int(get(side ? top.outer_cells : top.inner_cells, 6 * lane, 6));
          uint64_t word = 0;
          for (int slot = 0; slot < 2; slot++) {
            auto found = e.slots[side].find(2 * cell + slot);
            uint64_t id = found != e.slots[side].end() ? found->second.id : garbage() & 0xFF;
            uint64_t d = found != e.slots[side].end() ? found->second.d : garbage() & 0x1F;
            word |= (id << (8 * slot)) | (d << (16 + 5 * slot));
          }
          next[side].push_back(word);
        }

      top.clk = 1;
      top.eval();
      top.clk = 0;
      for (int lane = 0; lane < lanes; lane++) {
        put(top.inner_ids, 16 * lane, 16, next[0][lane] & 0xFFFF);
        put(top.inner_ds, 10 * lane, 10, next[0][lane] >> 16);
        put(top.outer_ids, 16 * lane, 16, next[1][lane] & 0xFFFF);
        put(top.outer_ds, 10 * lane, 10, next[1][lane] >> 16);
      }
      top.eval();

      // outputs now belong to cycle P0 + cycle
      for (int lane = 0; lane < lanes; lane++)
        if ((top.cand_valid >> lane) & 1)
          observed.push_back(fields_of(cycle, lane, get(top.cands, 64 * lane, 64)));
      if (top.done) {
        done_count++;
        done_cycle = cycle;
        unfinished = top.unfinished;
      }
    }

    // the bins change while no test runs, which the stage must not see
    for (int w = 0; w < 12; w++) {
      top.inner_bins[w] = garbage();
      top.outer_bins[w] = garbage();
    }

    std::vector<std::vector<long>> expected = e.expected;
    for (auto& fields : expected) fields[0] += 3 + step_extra;
    size_t n = std::max(expected.size(), observed.size());
    for (size_t i = 0; i < n; i++) {
      if (i < expected.size() && i < observed.size() && expected[i] == observed[i]) continue;
      std::string text = "event " + std::to_string(e.number) + " candidate " + std::to_string(i) + ": ";
      if (i >= observed.size()) {
        text += "missing, expected cycle " + std::to_string(expected[i][0]) + " lane " + std::to_string(expected[i][1]);
      } else if (i >= expected.size()) {
        text += "unexpected at cycle " + std::to_string(observed[i][0]) + " lane " + std::to_string(observed[i][1]);
      } else {
        for (int f = 0; f < kFields; f++)
          if (expected[i][f] != observed[i][f]) {
            text += std::string(kNames[f]) + " " + std::to_string(observed[i][f]) + ", expected " +
                    std::to_string(expected[i][f]);
            break;
          }
      }
      if (mismatches++ == 0) std::printf("first mismatch: %s\n", text.c_str());
      break;
    }
    candidates += long(expected.size());
    long last = expected.empty() ? -1 : expected.back()[0];
    std::string done_error;
    if (done_count != 1)
      done_error = "done pulsed " + std::to_string(done_count) + " times";
    else if (done_cycle <= last || done_cycle > 39 + step_extra + 3)
      done_error = "done in cycle P0 + " + std::to_string(done_cycle) + ", last candidate in " + std::to_string(last);
    else if (unfinished != e.unfinished)
      done_error = "unfinished " + std::to_string(unfinished) + ", expected " + std::to_string(e.unfinished);
    if (!done_error.empty() && mismatches++ == 0)
      std::printf("first mismatch: event %d: %s\n", e.number, done_error.c_str());
  }

  std::printf("%s: %zu events, %ld candidates, %ld events with a mismatch\n", path.c_str(), events.size(),
              candidates, mismatches);
  if (mismatches) fail(path);
  std::printf("PASS %s\n", path.c_str());
  return 0;
}
