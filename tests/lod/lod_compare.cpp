// Release 1.2's quad LOD against the new one, cycle by cycle, on every output.
//
// lod_compare MODE [DEPTH] [SEED]
//   orders  every sequence of DEPTH cycles, each idle or a sample at position 0 to 3, without stall
//   stalls  every sequence of DEPTH cycles, each stalled, idle or a sample at position 0 to 3
//   cases   the own cases, each with the stall on every cycle from a quad's close to its level
//   random  DEPTH million cycles of random traffic, stalls and resets
// Each sequence starts from a reset and ends with idle cycles until every sample has left. The first sample of a
// quad follows the request stage's framing. Face, U, V and the descriptor fields are random on every cycle,
// including stalled and idle ones, from quads that mostly lie close together so that levels vary.
#include "Vtmu_quad_lod_pair.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <memory>
#include <string>
#include <thread>
#include <vector>

namespace {

constexpr int kIdle = 4;
constexpr int kStall = 5;
constexpr int kDrain = 40;

struct Random {
  uint64_t state;
  explicit Random(uint64_t seed) : state(seed * 0x9E3779B97F4A7C15ull + 0x2545F4914F6CDD1Dull) {}
  uint64_t next() {
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    return state;
  }
  uint32_t below(uint32_t limit) { return static_cast<uint32_t>(next() % limit); }
};

struct Counts {
  uint64_t sequences = 0;
  uint64_t cycles = 0;
  uint64_t samples_out = 0;
  uint64_t levels_out = 0;
  uint64_t levels_above_zero = 0;
  uint64_t mismatches = 0;
};

class Bench {
 public:
  Bench(uint64_t seed, Counts* counts) : random_(seed), counts_(counts) {
    context_ = std::make_unique<VerilatedContext>();
    top_ = std::make_unique<Vtmu_quad_lod_pair>(context_.get());
    top_->clk = 1;
    top_->eval();
  }

  // One cycle: the inputs change after the rising edge, the clock gates take their enables on the falling edge
  void cycle(bool reset, bool stall, bool valid, int position) {
    top_->reset_n = reset ? 0 : 1;
    top_->stall = stall;
    top_->in_valid = valid;
    top_->in_position = position & 3;
    top_->in_first = random_.below(2);
    if (valid && !stall && !reset) {
      bool first = !quad_open_ || position <= last_position_;
      top_->in_first = first;
      quad_open_ = position != 3;
      last_position_ = position;
    }
    if (reset) {
      quad_open_ = false;
      last_position_ = 0;
    }
    data(valid && !stall && top_->in_first);
    top_->clk = 0;
    top_->eval();
    top_->clk = 1;
    top_->eval();
    compare();
  }

  void reset() {
    // The first cycle of a reset may still see a sample and a stall from before it.
    cycle(true, random_.below(2), random_.below(2), random_.below(4));
    cycle(true, false, false, 0);
  }

  // A sequence of position, idle and stall steps, then idle cycles until every sample has left
  void run(const std::vector<int>& steps) {
    reset();
    for (int step : steps) {
      if (step == kStall)
        cycle(false, true, random_.below(2), random_.below(4));
      else if (step == kIdle)
        cycle(false, false, false, random_.below(4));
      else
        cycle(false, false, true, step);
    }
    for (int index = 0; index < kDrain; ++index)
      cycle(false, false, false, random_.below(4));
    ++counts_->sequences;
  }

  // Random traffic with bursts of stall and an occasional reset in mid-traffic
  void random_traffic(uint64_t cycles) {
    reset();
    int stall_left = 0;
    for (uint64_t index = 0; index < cycles; ++index) {
      if (random_.below(20000) == 0) {
        reset();
        continue;
      }
      if (stall_left == 0 && random_.below(12) == 0)
        stall_left = 1 + random_.below(random_.below(2) ? 3 : 12);
      bool stall = stall_left > 0;
      if (stall)
        --stall_left;
      bool valid = random_.below(4) != 0;
      int position;
      uint32_t pick = random_.below(10);
      if (pick < 6)
        position = quad_open_ ? (last_position_ + 1) & 3 : 0;
      else
        position = random_.below(4);
      cycle(false, stall, valid, position);
    }
    ++counts_->sequences;
  }

  bool failed() const { return counts_->mismatches != 0; }

 private:
  // Sample data: a quad's samples lie around its position 0, at a random scale, on the same face, a neighbour or
  // the opposite face
  void data(bool first) {
    if (first || random_.below(16) == 0) {
      base_face_ = random_.below(16) == 0 ? random_.below(8) : random_.below(6);
      base_u_ = random_.below(1 << 18);
      base_v_ = random_.below(1 << 18);
      scale_ = random_.below(19);
      size_ = random_.below(8) == 0 ? random_.below(16) : random_.below(11);
      low_ = random_.below(16);
      high_ = random_.below(16);
      bias_ = random_.below(256);
      desc_ = random_.below(16);
    }
    uint32_t face = base_face_;
    uint32_t pick = random_.below(10);
    if (pick == 0)
      face = base_face_ ^ 1;
    else if (pick < 4)
      face = random_.below(6);
    uint32_t spread = (1u << scale_) - 1;
    top_->in_face = face;
    top_->in_u = (base_u_ + (random_.next() & spread) - spread / 2) & 0x3FFFF;
    top_->in_v = (base_v_ + (random_.next() & spread) - spread / 2) & 0x3FFFF;
    if (random_.below(32) == 0) {
      top_->in_u = random_.below(1 << 18);
      top_->in_v = random_.below(1 << 18);
    }
    top_->in_desc = random_.below(8) == 0 ? random_.below(16) : desc_;
    top_->in_log2_size = random_.below(8) == 0 ? random_.below(16) : size_;
    top_->in_min_level = random_.below(8) == 0 ? random_.below(16) : low_;
    top_->in_max_level = random_.below(8) == 0 ? random_.below(16) : high_;
    top_->in_bias = random_.below(8) == 0 ? random_.below(256) : bias_;
  }

  void compare() {
    ++counts_->cycles;
    bool same = top_->old_valid == top_->new_valid && top_->old_face == top_->new_face &&
                top_->old_u == top_->new_u && top_->old_v == top_->new_v && top_->old_level == top_->new_level &&
                top_->old_log2_size == top_->new_log2_size && top_->old_desc == top_->new_desc;
    if (top_->old_valid) {
      ++counts_->samples_out;
      if (top_->old_level != last_level_) {
        ++counts_->levels_out;
        if (top_->old_level != 0)
          ++counts_->levels_above_zero;
      }
    }
    last_level_ = top_->old_level;
    if (!same) {
      if (counts_->mismatches < 5)
        std::printf("mismatch at cycle %llu: valid %d/%d level %d/%d face %d/%d u %05x/%05x v %05x/%05x\n",
                    static_cast<unsigned long long>(counts_->cycles), top_->old_valid, top_->new_valid,
                    top_->old_level, top_->new_level, top_->old_face, top_->new_face, top_->old_u, top_->new_u,
                    top_->old_v, top_->new_v);
      ++counts_->mismatches;
    }
  }

  Random random_;
  Counts* counts_;
  std::unique_ptr<VerilatedContext> context_;
  std::unique_ptr<Vtmu_quad_lod_pair> top_;
  bool quad_open_ = false;
  int last_position_ = 0;
  int last_level_ = -1;
  uint32_t base_face_ = 0;
  uint32_t base_u_ = 0;
  uint32_t base_v_ = 0;
  uint32_t scale_ = 8;
  uint32_t size_ = 10;
  uint32_t low_ = 0;
  uint32_t high_ = 10;
  uint32_t bias_ = 0;
  uint32_t desc_ = 0;
};

// Every sequence of a given depth over an alphabet, split between threads by its number
void enumerate(int depth, int letters, uint64_t seed, int threads, std::vector<Counts>* counts) {
  uint64_t total = 1;
  for (int index = 0; index < depth; ++index)
    total *= letters;
  std::vector<std::thread> workers;
  for (int thread = 0; thread < threads; ++thread) {
    workers.emplace_back([=]() {
      Bench bench(seed * 1000 + thread, &(*counts)[thread]);
      std::vector<int> steps(depth);
      for (uint64_t number = thread; number < total; number += threads) {
        uint64_t rest = number;
        for (int index = 0; index < depth; ++index) {
          int letter = static_cast<int>(rest % letters);
          rest /= letters;
          steps[index] = letters == 5 ? letter : (letter == 0 ? kStall : letter - 1);
        }
        bench.run(steps);
        if (bench.failed())
          return;
      }
    });
  }
  for (auto& worker : workers)
    worker.join();
}

// The own cases: quads that close back to back with pairs in flight, quads whose pairs lack position 0, and a lone
// position 0. A last position 0 closes each case's last quad. Each runs without stall, then with the stall on one
// cycle at each offset from each quad's close to its level, and on all of them, with many data seeds.
void own_cases(uint64_t seed, std::vector<Counts>* counts) {
  const std::vector<std::vector<int>> cases = {
      {0, 1, 0, 1, 0}, {0, 2, 0, 2, 0}, {0, 1, 1, 2, 3, 0}, {0, 0, 1, 0}, {0, 1, 2, 3, 0, 1, 2, 3}, {0, 1, 2, 0, 1, 2, 0}};
  Bench bench(seed, &(*counts)[0]);
  for (const auto& positions : cases) {
    // Cycles at which a quad closes: on position 3, or on the first sample of the next quad
    std::vector<int> closes;
    bool open = false;
    int last = 0;
    for (size_t index = 0; index < positions.size(); ++index) {
      int position = positions[index];
      bool first = !open || position <= last;
      if (position == 3 || (first && open))
        closes.push_back(static_cast<int>(index));
      open = position != 3;
      last = position;
    }
    std::vector<std::vector<int>> variants = {positions};
    for (int close : closes) {
      std::vector<int> window;
      for (int offset = 1; offset <= 6; ++offset) {
        std::vector<int> steps(positions.begin(), positions.end());
        steps.resize(positions.size() + 8, kIdle);
        steps.insert(steps.begin() + close + offset, kStall);
        variants.push_back(steps);
      }
      std::vector<int> steps(positions.begin(), positions.end());
      steps.resize(positions.size() + 8, kIdle);
      steps.insert(steps.begin() + close + 1, 6, kStall);
      variants.push_back(steps);
    }
    for (const auto& steps : variants)
      for (int data_seed = 0; data_seed < 2000; ++data_seed)
        bench.run(steps);
    std::printf("case");
    for (int position : positions)
      std::printf(" %d", position);
    std::printf(": %zu stall variants x 2000 data seeds\n", variants.size());
  }
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 2) {
    std::fprintf(stderr, "usage: lod_compare orders|stalls|cases|random [DEPTH] [SEED]\n");
    return 2;
  }
  std::string mode = argv[1];
  int depth = argc > 2 ? std::atoi(argv[2]) : 8;
  uint64_t seed = argc > 3 ? std::strtoull(argv[3], nullptr, 10) : 1;
  int threads = 4;
  if (const char* value = std::getenv("LOD_THREADS"))
    threads = std::atoi(value);
  std::vector<Counts> counts(threads);

  if (mode == "orders") {
    enumerate(depth, 5, seed, threads, &counts);
  } else if (mode == "stalls") {
    enumerate(depth, 6, seed, threads, &counts);
  } else if (mode == "cases") {
    own_cases(seed, &counts);
  } else if (mode == "random") {
    std::vector<std::thread> workers;
    for (int thread = 0; thread < threads; ++thread)
      workers.emplace_back([&, thread]() {
        Bench bench(seed * 1000 + thread, &counts[thread]);
        bench.random_traffic(static_cast<uint64_t>(depth) * 1000000 / threads);
      });
    for (auto& worker : workers)
      worker.join();
  } else {
    std::fprintf(stderr, "lod_compare: no mode %s\n", mode.c_str());
    return 2;
  }

  Counts sum;
  for (const auto& part : counts) {
    sum.sequences += part.sequences;
    sum.cycles += part.cycles;
    sum.samples_out += part.samples_out;
    sum.levels_out += part.levels_out;
    sum.levels_above_zero += part.levels_above_zero;
    sum.mismatches += part.mismatches;
  }
  std::printf("%s depth %d seed %llu: %llu sequences, %llu cycles, %llu samples out, %llu level changes "
              "(%llu to a level above 0), %llu cycles with a mismatch\n",
              mode.c_str(), depth, static_cast<unsigned long long>(seed),
              static_cast<unsigned long long>(sum.sequences), static_cast<unsigned long long>(sum.cycles),
              static_cast<unsigned long long>(sum.samples_out), static_cast<unsigned long long>(sum.levels_out),
              static_cast<unsigned long long>(sum.levels_above_zero),
              static_cast<unsigned long long>(sum.mismatches));
  if (sum.mismatches != 0 || sum.sequences == 0 || sum.levels_above_zero == 0) {
    std::printf("LOD-COMPARE FAIL\n");
    return 1;
  }
  std::printf("LOD-COMPARE PASS\n");
  return 0;
}
