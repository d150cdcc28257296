// FP unit harness

#include "Vaiu_fp_testbench.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <deque>
#include <string>
#include <vector>

namespace {

struct Vector {
  uint64_t a;
  uint32_t b;
  uint32_t expected;
};

struct Unit {
  const char* name;
  int latency;
};

const Unit kUnits[] = {
    {"mul", 4}, {"add", 4}, {"recip", 8}, {"convert", 3}, {"lod", 2},
};

uint32_t output_of(const Vaiu_fp_testbench& bench, int unit) {
  switch (unit) {
    case 0: return bench.product;
    case 1: return bench.sum;
    case 2: return bench.reciprocal;
    case 3: return bench.converted;
    default: return bench.lod;
  }
}

// Read records of {a: u64, b: u32, expected: u32}, or, for a sweep, records of
// {expected: u32} whose input is base | index.
std::vector<Vector> read_vectors(const char* path, bool sweep, uint32_t base) {
  std::vector<Vector> vectors;
  FILE* file = std::fopen(path, "rb");
  if (file == nullptr) {
    std::fprintf(stderr, "cannot open %s\n", path);
    std::exit(2);
  }
  if (sweep) {
    uint32_t expected;
    uint32_t index = 0;
    while (std::fread(&expected, 4, 1, file) == 1) {
      vectors.push_back({static_cast<uint64_t>(base | index), 0, expected});
      index++;
    }
  } else {
    unsigned char record[16];
    while (std::fread(record, 16, 1, file) == 1) {
      Vector vector;
      std::memcpy(&vector.a, record, 8);
      std::memcpy(&vector.b, record + 8, 4);
      std::memcpy(&vector.expected, record + 12, 4);
      vectors.push_back(vector);
    }
  }
  std::fclose(file);
  return vectors;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s UNIT FILE [sweep BASE]\n", argv[0]);
    return 2;
  }
  int unit = -1;
  for (int index = 0; index < 5; index++) {
    if (std::strcmp(argv[1], kUnits[index].name) == 0) unit = index;
  }
  if (unit < 0) {
    std::fprintf(stderr, "unknown unit %s\n", argv[1]);
    return 2;
  }
  bool sweep = argc >= 5 && std::strcmp(argv[3], "sweep") == 0;
  uint32_t base = sweep ? static_cast<uint32_t>(std::strtoul(argv[4], nullptr, 0)) : 0;
  std::vector<Vector> vectors = read_vectors(argv[2], sweep, base);
  if (vectors.empty()) {
    std::fprintf(stderr, "no vectors in %s\n", argv[2]);
    return 2;
  }

  // apply one vector a cycle and compare each result after the unit's latency
  Vaiu_fp_testbench bench;
  int latency = kUnits[unit].latency;
  uint32_t mask = unit == 4 ? 0xFFFFu : 0xFFFFFFFFu;
  uint64_t failed = 0;
  uint64_t checked = 0;
  uint64_t total = vectors.size();
  for (uint64_t cycle = 0; cycle < total + latency; cycle++) {
    if (cycle < total) {
      bench.operand_a = vectors[cycle].a;
      bench.operand_b = vectors[cycle].b;
    }
    bench.clk = 0;
    bench.eval();
    bench.clk = 1;
    bench.eval();
    if (cycle + 1 >= static_cast<uint64_t>(latency) && cycle + 1 - latency < total) {
      const Vector& vector = vectors[cycle + 1 - latency];
      uint32_t got = output_of(bench, unit) & mask;
      if (got != (vector.expected & mask)) {
        if (failed < 10) {
          std::printf("  %s mismatch: a=%013llx b=%08x expected %08x got %08x\n", kUnits[unit].name,
                      static_cast<unsigned long long>(vector.a), vector.b, vector.expected & mask, got);
        }
        failed++;
      }
      checked++;
      if (checked % (1u << 20) == 0) {
        std::printf("  %s: %llu of %llu checked\n", kUnits[unit].name,
                    static_cast<unsigned long long>(checked), static_cast<unsigned long long>(total));
        std::fflush(stdout);
      }
    }
  }
  std::printf("RESULT %s %llu %llu\n", kUnits[unit].name, static_cast<unsigned long long>(checked - failed),
              static_cast<unsigned long long>(failed));
  return 0;
}
