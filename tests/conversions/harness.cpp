// Conversion check harness for rfmt_num_lane

#include <chrono>
#include <cinttypes>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <vector>

#include "Vrfmt_num_lane.h"
#include "verilated.h"

#include "reference.h"

namespace {

constexpr int LATENCY = 10;
constexpr int RING = 32;
constexpr int MAX_REPORTED = 20;
constexpr uint64_t PROGRESS_STEP = 1ull << 24;

enum Sweep { SWEEP_FP32, SWEEP_INT32, SWEEP_DATE, SWEEP_DECIMAL };

struct Field {
  int type;
  int scale;
  uint32_t value;
};

// DECIMAL boundaries: zero, the extremes, and every power of ten with its neighbours
std::vector<uint32_t> decimal_boundaries() {
  std::vector<uint32_t> values = {0u, 1u, 0xffffffffu, 2u, 0xfffffffeu,
                                  0x80000000u, 0x80000001u, 0x7fffffffu, 0x7ffffffeu};
  int64_t power = 1;
  for (int k = 1; k <= 9; k++) {
    power *= 10;
    for (int64_t delta = -1; delta <= 1; delta++) {
      values.push_back(static_cast<uint32_t>(power + delta));
      values.push_back(static_cast<uint32_t>(-(power + delta)));
    }
  }
  return values;
}

uint64_t splitmix64(uint64_t x) {
  x += 0x9e3779b97f4a7c15ull;
  x = (x ^ (x >> 30)) * 0xbf58476d1ce4e5b9ull;
  x = (x ^ (x >> 27)) * 0x94d049bb133111ebull;
  return x ^ (x >> 31);
}

struct Plan {
  Sweep sweep;
  const char *name;
  std::vector<uint32_t> boundaries;
  uint64_t decimal_random;

  uint64_t per_scale() const { return boundaries.size() + decimal_random; }

  uint64_t size() const {
    if (sweep == SWEEP_DECIMAL)
      return 10 * per_scale();
    return 1ull << 32;
  }

  Field field(uint64_t index) const {
    switch (sweep) {
    case SWEEP_FP32:
      return {REF_FP32, 0, static_cast<uint32_t>(index)};
    case SWEEP_INT32:
      return {REF_INT32, 0, static_cast<uint32_t>(index)};
    case SWEEP_DATE:
      return {REF_DATE, 0, static_cast<uint32_t>(index)};
    default:
      break;
    }
    int scale = static_cast<int>(index / per_scale());
    uint64_t slot = index % per_scale();
    if (slot < boundaries.size())
      return {REF_DECIMAL, scale, boundaries[slot]};
    uint64_t random = splitmix64(index);
    return {REF_DECIMAL, scale, static_cast<uint32_t>(random >> 16)};
  }
};

// Expand one output record to text, or return false if the record is malformed
bool record_text(unsigned len, unsigned special, uint64_t sym, char *text) {
  static const char SYMBOLS[] = "0123456789-.e+";
  if (len > 15)
    return false;
  if (special == 1 || special == 2) {
    bool negative = (sym & 0xf) == 0xa;
    if (sym != (negative ? 0xaull : 0ull) || len != (negative ? 4u : 3u))
      return false;
    std::snprintf(text, 8, "%s%s", negative ? "-" : "", special == 1 ? "inf" : "nan");
    return true;
  }
  if (special != 0)
    return false;
  for (unsigned i = 0; i < 16; i++) {
    unsigned symbol = static_cast<unsigned>((sym >> (4 * i)) & 0xf);
    if (i >= len) {
      if (symbol != 0)
        return false;
      continue;
    }
    if (symbol > 0xd)
      return false;
    text[i] = SYMBOLS[symbol];
  }
  text[len] = '\0';
  return true;
}

const char *TYPE_NAMES[] = {"INT32", "DECIMAL", "DATE", "FP32"};

}  // namespace

int main(int argc, char **argv) {
  Verilated::commandArgs(argc, argv);

  // Read the sweep and the index range of this worker
  if (argc < 4) {
    std::fprintf(stderr, "usage: %s fp32|int32|date|decimal FIRST END [DECIMAL_RANDOM]\n", argv[0]);
    return 2;
  }
  Plan plan;
  plan.name = argv[1];
  plan.decimal_random = argc > 4 ? std::strtoull(argv[4], nullptr, 0) : (1ull << 24);
  if (!std::strcmp(argv[1], "fp32")) {
    plan.sweep = SWEEP_FP32;
  } else if (!std::strcmp(argv[1], "int32")) {
    plan.sweep = SWEEP_INT32;
  } else if (!std::strcmp(argv[1], "date")) {
    plan.sweep = SWEEP_DATE;
  } else if (!std::strcmp(argv[1], "decimal")) {
    plan.sweep = SWEEP_DECIMAL;
    plan.boundaries = decimal_boundaries();
  } else {
    std::fprintf(stderr, "unknown sweep %s\n", argv[1]);
    return 2;
  }
  uint64_t first = std::strtoull(argv[2], nullptr, 0);
  uint64_t end = std::strtoull(argv[3], nullptr, 0);
  if (end > plan.size() || first > end) {
    std::fprintf(stderr, "range %" PRIu64 "..%" PRIu64 " outside sweep of %" PRIu64 "\n", first, end, plan.size());
    return 2;
  }

  // Corrupt one reference string on request, to show that a mismatch fails the run
  int64_t break_index = -1;
  if (const char *spec = std::getenv("RFMT_CONV_BREAK")) {
    std::string text(spec);
    size_t colon = text.find(':');
    if (colon != std::string::npos && text.substr(0, colon) == plan.name)
      break_index = static_cast<int64_t>(std::strtoull(text.c_str() + colon + 1, nullptr, 0));
  }

  auto start = std::chrono::steady_clock::now();
  auto lane = std::make_unique<Vrfmt_num_lane>();

  // Reset the lane
  lane->clk = 0;
  lane->rst = 1;
  lane->test_en = 0;
  lane->in_valid = 0;
  lane->in_null = 0;
  lane->eval();
  for (int i = 0; i < 4; i++) {
    lane->clk = 1;
    lane->eval();
    lane->clk = 0;
    lane->eval();
  }
  lane->rst = 0;
  lane->eval();

  struct Pending {
    uint64_t index;
    uint64_t cycle;
  };
  Pending ring[RING];
  unsigned head = 0;
  unsigned tail = 0;
  uint64_t cycle = 0;
  uint64_t checked = 0;
  uint64_t mismatches = 0;
  uint64_t nans = 0;
  uint64_t next_progress = PROGRESS_STEP;
  uint64_t total = end - first;
  uint64_t index = first;

  // Drive one value a cycle and compare each record with the reference
  while (index < end || head != tail) {
    bool drive = index < end;
    if (drive) {
      Field f = plan.field(index);
      lane->in_valid = 1;
      lane->in_type = static_cast<uint8_t>(f.type);
      lane->in_scale = static_cast<uint8_t>(f.scale);
      lane->in_value = f.value;
      ring[tail % RING] = {index, cycle};
      tail++;
      index++;
    } else {
      lane->in_valid = 0;
    }

    // Settle the inputs while the clock is low, so that the clock gates latch
    // enables that depend on them, then take the rising edge
    lane->eval();
    lane->clk = 1;
    lane->eval();
    cycle++;

    if (head != tail && ring[head % RING].cycle + LATENCY == cycle && !lane->out_valid) {
      std::printf("MISSING %s index %" PRIu64 ": no record %d cycles after the input\n", plan.name,
                  ring[head % RING].index, LATENCY);
      mismatches++;
      head++;
    }
    if (lane->out_valid) {
      if (head == tail || ring[head % RING].cycle + LATENCY != cycle) {
        std::printf("UNEXPECTED %s record at cycle %" PRIu64 "\n", plan.name, cycle);
        std::fflush(stdout);
        return 1;
      }
      uint64_t done = ring[head % RING].index;
      head++;
      Field f = plan.field(done);
      char expected[40];
      char got[40];
      rfmt_reference(f.type, f.scale, f.value, expected);
      if (static_cast<int64_t>(done) == break_index)
        expected[0] = expected[0] == '1' ? '2' : '1';
      bool formed = record_text(lane->out_len, lane->out_special, lane->out_sym, got);
      if (!formed || std::strcmp(expected, got) != 0) {
        if (mismatches < MAX_REPORTED)
          std::printf("MISMATCH %s %s scale %d value 0x%08x: expected \"%s\" got \"%s\" (len %u special %u sym 0x%016" PRIx64 ")\n",
                      plan.name, TYPE_NAMES[f.type], f.scale, f.value, expected, formed ? got : "<malformed>",
                      static_cast<unsigned>(lane->out_len), static_cast<unsigned>(lane->out_special),
                      static_cast<uint64_t>(lane->out_sym));
        mismatches++;
      }
      checked++;
      if (f.type == REF_FP32 && (f.value & 0x7f800000u) == 0x7f800000u && (f.value & 0x7fffffu) != 0)
        nans++;
      if (checked >= next_progress) {
        std::printf("progress %s %" PRIu64 "/%" PRIu64 " mismatches %" PRIu64 "\n", plan.name, checked, total,
                    mismatches);
        std::fflush(stdout);
        next_progress += PROGRESS_STEP;
      }
    }

    lane->clk = 0;
    lane->eval();
  }

  double seconds = std::chrono::duration<double>(std::chrono::steady_clock::now() - start).count();
  std::printf("NANS %s first %" PRIu64 " end %" PRIu64 " nans %" PRIu64 "\n", plan.name, first, end, nans);
  std::printf("RESULT %s first %" PRIu64 " end %" PRIu64 " checked %" PRIu64 " mismatches %" PRIu64 " seconds %.1f\n",
              plan.name, first, end, checked, mismatches, seconds);
  lane->final();
  return mismatches == 0 && checked == total ? 0 : 1;
}
