// Exhaustive runs of the blend's units against their integer formulas
// Usage: blend_units row|first|column|round

#include <cstdint>
#include <cstdio>
#include <cstring>
#include "Vblend_units.h"

static Vblend_units unit;
static uint64_t checked;
static uint64_t failed;

static void report(const char *name, uint64_t a, uint64_t b, uint64_t c, int64_t expected, uint64_t seen) {
  if (failed < 10)
    std::printf("%s: inputs %llu %llu %llu, expected %lld, seen %llu\n", name, (unsigned long long)a,
                (unsigned long long)b, (unsigned long long)c, (long long)expected, (unsigned long long)seen);
  failed++;
}

static int64_t signed_value(uint64_t bits, int width) {
  int64_t value = (int64_t)bits;
  return value >= (1LL << (width - 1)) ? value - (1LL << width) : value;
}

// Every frac, left and step: 256 * left + frac * step, modulo 2^17
static void check_row() {
  for (uint32_t frac = 0; frac < 256; frac++)
    for (uint32_t left = 0; left < 512; left++)
      for (uint32_t step = 0; step < 1024; step++) {
        unit.row_frac = frac;
        unit.row_left = left;
        unit.row_step = step;
        unit.eval();
        int64_t expected = 256 * signed_value(left, 9) + (int64_t)frac * signed_value(step, 10);
        if (unit.row_result != ((uint64_t)expected & 0x1ffff))
          report("row", frac, left, step, expected, unit.row_result);
        checked++;
      }
}

// Every fx, c0 and c1 through the row unit as the row stage drives it: (256 - fx) * c0 + fx * c1, exactly
static void check_first() {
  for (uint32_t frac = 0; frac < 256; frac++)
    for (uint32_t left = 0; left < 256; left++)
      for (uint32_t right = 0; right < 256; right++) {
        unit.row_frac = frac;
        unit.row_left = left;
        unit.row_step = (right - left) & 0x3ff;
        unit.eval();
        int64_t expected = (int64_t)(256 - frac) * left + (int64_t)frac * right;
        if (unit.row_result != (uint64_t)expected)
          report("first", frac, left, right, expected, unit.row_result);
        checked++;
      }
}

// Every fy and every 17-bit delta = r1 - r0. Where some r0 and r1 in 0 to 65280 have that difference, the
// smallest and the largest such r0 are run against (256 - fy) * r0 + fy * r1; other deltas, with r0 = 0 and
// r0 = 65535, against 256 * r0 + fy * delta modulo 2^24.
static void check_column() {
  for (uint32_t frac = 0; frac < 256; frac++)
    for (uint32_t delta = 0; delta < (1u << 17); delta++) {
      int64_t difference = signed_value(delta, 17);
      bool valid = difference >= -65280 && difference <= 65280;
      int64_t lowest = valid ? (difference < 0 ? -difference : 0) : 0;
      int64_t highest = valid ? (difference < 0 ? 65280 : 65280 - difference) : 65535;
      for (int64_t first : {lowest, highest}) {
        unit.column_frac = frac;
        unit.column_first = (uint32_t)first;
        unit.column_delta = delta;
        unit.eval();
        int64_t expected = valid ? (256 - (int64_t)frac) * first + (int64_t)frac * (first + difference)
                                 : (256 * first + (int64_t)frac * difference) & 0xffffff;
        if (unit.column_sum != (uint64_t)expected)
          report("column", frac, first, delta, expected, unit.column_sum);
        checked++;
      }
    }
}

// Every sum: (sum * 257 + 32768) >> 16, in 32 bits as release 1.2 forms it. Sums above 255 * 65536 never
// reach the stage, and only there does the result pass 65535 and wrap.
static void check_round() {
  for (uint32_t sum = 0; sum < (1u << 24); sum++) {
    unit.round_sum = sum;
    unit.eval();
    int64_t expected = ((((int64_t)sum * 257 + 32768) & 0xffffffffLL) >> 16);
    if (unit.round_result != (uint64_t)expected)
      report("round", sum, 0, 0, expected, unit.round_result);
    checked++;
  }
}

int main(int argc, char **argv) {
  if (argc != 2) {
    std::printf("usage: blend_units row|first|column|round\n");
    return 2;
  }
  const char *name = argv[1];
  if (!std::strcmp(name, "row"))
    check_row();
  else if (!std::strcmp(name, "first"))
    check_first();
  else if (!std::strcmp(name, "column"))
    check_column();
  else if (!std::strcmp(name, "round"))
    check_round();
  else {
    std::printf("blend_units: no check named %s\n", name);
    return 2;
  }
  unit.final();
  std::printf("blend %s: %llu cases, %llu wrong: %s\n", name, (unsigned long long)checked,
              (unsigned long long)failed, failed == 0 && checked > 0 ? "pass" : "FAIL");
  return failed == 0 && checked > 0 ? 0 : 1;
}
