#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <sstream>
#include <string>
#include <vector>

#include "Vrxeq_tracker.h"
#include "verilated.h"

struct Window {
  long start;
  long length;
  bool covers(long cycle) const { return cycle >= start && cycle < start + length; }
};

struct Tone {
  long on;
  long off;
  uint32_t step;
  long amplitude;
};

struct Case {
  long cycles = 0;
  long threshold = 0x0500;
  long noise = 0;
  uint32_t seed = 1;
  std::vector<Tone> tones;
  std::vector<Window> gaps;
  std::vector<Window> freezes;
  std::vector<Window> disables;
};

static bool any_covers(const std::vector<Window>& windows, long cycle) {
  for (const Window& window : windows) {
    if (window.covers(cycle)) return true;
  }
  return false;
}

static bool read_case(const std::string& path, Case& result) {
  std::ifstream file(path);
  if (!file) return false;
  std::string line;
  while (std::getline(file, line)) {
    std::istringstream fields(line);
    std::string key;
    if (!(fields >> key) || key[0] == '#') continue;
    std::vector<long long> values;
    std::string field;
    while (fields >> field) values.push_back(std::stoll(field, nullptr, 0));
    if (key == "cycles" && values.size() == 1) {
      result.cycles = values[0];
    } else if (key == "threshold" && values.size() == 1) {
      result.threshold = values[0];
    } else if (key == "noise" && values.size() == 2) {
      result.noise = values[0];
      result.seed = static_cast<uint32_t>(values[1]);
    } else if (key == "tone" && values.size() == 4) {
      result.tones.push_back({(long)values[0], (long)values[1], (uint32_t)values[2], (long)values[3]});
    } else if (key == "gap" && values.size() == 2) {
      result.gaps.push_back({(long)values[0], (long)values[1]});
    } else if (key == "freeze" && values.size() == 2) {
      result.freezes.push_back({(long)values[0], (long)values[1]});
    } else if (key == "disable" && values.size() == 2) {
      result.disables.push_back({(long)values[0], (long)values[1]});
    } else {
      std::fprintf(stderr, "unparsed case line: %s\n", line.c_str());
      return false;
    }
  }
  return result.cycles > 0;
}

static bool read_expected(const std::string& path, std::vector<std::vector<long>>& events) {
  std::ifstream file(path);
  if (!file) return false;
  std::string line;
  while (std::getline(file, line)) {
    if (line.empty() || line[0] == '#') continue;
    std::istringstream fields(line);
    std::vector<long> event;
    long value;
    while (fields >> value) event.push_back(value);
    if (event.size() != 15) {
      std::fprintf(stderr, "unparsed expected line: %s\n", line.c_str());
      return false;
    }
    events.push_back(event);
  }
  return true;
}

static int wrap10(long value) {
  long wrapped = value & 0x3ff;
  return static_cast<int>(wrapped >= 512 ? wrapped - 1024 : wrapped);
}

int main(int argc, char** argv) {
  if (argc != 4) {
    std::fprintf(stderr, "usage: %s CASE EXPECTED COSINE_HEX\n", argv[0]);
    return 2;
  }
  Case stimulus;
  std::vector<std::vector<long>> expected;
  if (!read_case(argv[1], stimulus)) {
    std::fprintf(stderr, "FAIL cannot read case %s\n", argv[1]);
    return 2;
  }
  if (!read_expected(argv[2], expected)) {
    std::fprintf(stderr, "FAIL cannot read expected %s\n", argv[2]);
    return 2;
  }
  std::vector<long> cosine;
  {
    std::ifstream file(argv[3]);
    std::string line;
    while (std::getline(file, line)) {
      if (line.empty() || line[0] == '#') continue;
      long value = std::stol(line, nullptr, 16);
      cosine.push_back(value >= 32768 ? value - 65536 : value);
    }
  }
  if (cosine.size() != 4096) {
    std::fprintf(stderr, "FAIL cosine table has %zu entries\n", cosine.size());
    return 2;
  }

  VerilatedContext context;
  Vrxeq_tracker top(&context);

  // RESET
  top.clk = 0;
  top.rst_n = 0;
  top.test_mode = 0;
  top.enable = 0;
  top.threshold = stimulus.threshold;
  top.pred_freeze = 0;
  top.r_valid = 0;
  top.r_even = 0;
  top.r_odd = 0;
  top.eval();
  for (int edge = 0; edge < 4; edge++) {
    top.clk = 1;
    top.eval();
    top.clk = 0;
    top.eval();
  }
  top.rst_n = 1;
  top.eval();

  // STIMULUS AND CHECK
  uint32_t state = stimulus.seed;
  size_t seen = 0;
  int mismatches = 0;
  for (long cycle = 0; cycle < stimulus.cycles; cycle++) {
    int pair[2];
    for (int half = 0; half < 2; half++) {
      uint32_t symbol = static_cast<uint32_t>(2 * cycle + half);
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      long value = static_cast<long>(state % static_cast<uint32_t>(2 * stimulus.noise + 1)) - stimulus.noise;
      for (const Tone& tone : stimulus.tones) {
        if (cycle >= tone.on && cycle < tone.off) {
          uint32_t phase = tone.step * symbol;
          long term = tone.amplitude * cosine[phase >> 20];
          value += term >= 0 ? term >> 15 : -((-term + 32767) >> 15);
        }
      }
      pair[half] = wrap10(value);
    }
    top.enable = !any_covers(stimulus.disables, cycle);
    top.pred_freeze = any_covers(stimulus.freezes, cycle);
    top.r_valid = !any_covers(stimulus.gaps, cycle);
    top.r_even = pair[0] & 0x3ff;
    top.r_odd = pair[1] & 0x3ff;
    top.eval();
    top.clk = 1;
    top.eval();
    top.clk = 0;
    top.eval();

    if (top.reseed) {
      std::vector<long> event = {cycle + 1, top.held_count};
      for (int index = 0; index < 4; index++) event.push_back(top.held_bin[index]);
      for (int index = 0; index < 8; index++) event.push_back(top.seed[index]);
      event.push_back(top.reseed_count);
      std::string text;
      for (long value : event) text += std::to_string(value) + " ";
      if (seen >= expected.size()) {
        std::printf("MISMATCH unexpected reseed: %s\n", text.c_str());
        mismatches++;
      } else if (event != expected[seen]) {
        std::string wanted;
        for (long value : expected[seen]) wanted += std::to_string(value) + " ";
        std::printf("MISMATCH reseed %zu\n  got      %s\n  expected %s\n", seen, text.c_str(), wanted.c_str());
        mismatches++;
      } else {
        std::printf("reseed %zu matches: %s\n", seen, text.c_str());
      }
      seen++;
    }
  }
  if (seen < expected.size()) {
    std::printf("MISMATCH %zu reseeds expected, %zu seen\n", expected.size(), seen);
    mismatches++;
  }
  top.final();
  if (mismatches != 0) {
    std::printf("FAIL %s: %d mismatches\n", argv[1], mismatches);
    return 1;
  }
  std::printf("PASS %s: %zu reseeds\n", argv[1], seen);
  return 0;
}
