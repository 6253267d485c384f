// Both filters on random texels, fractions, missing taps and valid gaps, compared on every cycle
// Usage: blend_lockstep CYCLES SEED

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <random>
#include "Vblend_lockstep.h"

static Vblend_lockstep filters;

static void tick() {
  filters.clk = 0;
  filters.eval();
  filters.clk = 1;
  filters.eval();
}

int main(int argc, char **argv) {
  if (argc != 3) {
    std::printf("usage: blend_lockstep CYCLES SEED\n");
    return 2;
  }
  uint64_t cycles = std::strtoull(argv[1], nullptr, 10);
  std::mt19937_64 random(std::strtoull(argv[2], nullptr, 10));

  filters.scan_en = 0;
  filters.texel_valid = 0;
  filters.reset_n = 0;
  for (int cycle = 0; cycle < 4; cycle++)
    tick();
  filters.reset_n = 1;

  uint64_t results = 0;
  uint64_t mismatches = 0;
  for (uint64_t cycle = 0; cycle < cycles; cycle++) {
    uint64_t draw = random();

    // Fractions and texels often at their ends, where rows and columns carry their largest values
    auto fraction = [&](int pick) -> uint32_t {
      return pick == 0 ? 0 : pick == 1 ? 255 : pick == 2 ? 128 : (uint32_t)(random() & 0xff);
    };
    filters.texel_valid = (draw & 7) != 0;
    filters.texel_frac_x = fraction((draw >> 3) & 7);
    filters.texel_frac_y = fraction((draw >> 6) & 7);
    uint32_t missing_pick = (draw >> 9) & 7;
    filters.texel_missing = missing_pick < 3 ? 0 : missing_pick < 6 ? 1u << ((draw >> 12) & 3) : (uint32_t)(random() & 0xf);
    uint32_t texel_mode = (draw >> 14) & 3;
    for (int word = 0; word < 4; word++) {
      uint32_t value = (uint32_t)random();
      if (texel_mode == 0)
        value = (draw >> (16 + word)) & 1 ? 0xffffffffu : 0;
      filters.texel_data[word] = value;
    }

    tick();

    if (filters.result_valid != filters.release_valid ||
        (filters.release_valid && filters.result_rgba != filters.release_rgba)) {
      if (mismatches < 10)
        std::printf("cycle %llu: valid %d against %d, rgba %016llx against %016llx\n", (unsigned long long)cycle,
                    filters.result_valid, filters.release_valid, (unsigned long long)filters.result_rgba,
                    (unsigned long long)filters.release_rgba);
      mismatches++;
    }
    results += filters.release_valid;
  }
  filters.final();
  bool pass = mismatches == 0 && results > cycles / 2;
  std::printf("blend lockstep: %llu cycles, %llu results, %llu differences: %s\n", (unsigned long long)cycles,
              (unsigned long long)results, (unsigned long long)mismatches, pass ? "pass" : "FAIL");
  return pass ? 0 : 1;
}
