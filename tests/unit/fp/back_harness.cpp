// Back-end group harness

#include "Vaiu_back.h"
#include "verilated.h"

#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <cstring>
#include <random>
#include <string>
#include <vector>

namespace {

struct Group {
  uint32_t x, y, triangle, cover;
  uint32_t vx[3], vy[3], w[3], attr[3][12];
  std::vector<std::vector<uint32_t>> beats;  // six 32-bit words, low first
  std::vector<int> last;
};

struct Options {
  int refill = 0;           // cycles from a release to the next header
  int refill_spread = 0;    // random extra refill cycles
  double ready_rate = 1.0;  // probability of out_ready
  double valid_rate = 1.0;  // probability that a loaded header is offered
  long reset_at = -1;       // cycle of a reset in the middle of the run
  uint64_t seed = 1;
};

struct Case {
  int attr_count = 0;
  std::vector<Group> groups;
};

Case read_case(const char* path) {
  Case result;
  FILE* file = std::fopen(path, "r");
  if (file == nullptr) {
    std::fprintf(stderr, "cannot open %s\n", path);
    std::exit(2);
  }
  int count = 0;
  if (std::fscanf(file, "%d %d", &result.attr_count, &count) != 2) std::exit(2);
  for (int index = 0; index < count; index++) {
    Group group;
    int beats = 0;
    if (std::fscanf(file, "%x %x %x %x", &group.x, &group.y, &group.triangle, &group.cover) != 4) std::exit(2);
    for (int vertex = 0; vertex < 3; vertex++) {
      if (std::fscanf(file, "%x %x %x", &group.vx[vertex], &group.vy[vertex], &group.w[vertex]) != 3) std::exit(2);
      for (int k = 0; k < 12; k++) {
        if (std::fscanf(file, "%x", &group.attr[vertex][k]) != 1) std::exit(2);
      }
    }
    if (std::fscanf(file, "%d", &beats) != 1) std::exit(2);
    for (int beat = 0; beat < beats; beat++) {
      char text[64];
      int last = 0;
      if (std::fscanf(file, "%48s %d", text, &last) != 2) std::exit(2);
      std::vector<uint32_t> words(6);
      for (int word = 0; word < 6; word++) {
        char chunk[9];
        std::memcpy(chunk, text + 8 * (5 - word), 8);
        chunk[8] = 0;
        words[word] = static_cast<uint32_t>(std::strtoul(chunk, nullptr, 16));
      }
      group.beats.push_back(words);
      group.last.push_back(last);
    }
    result.groups.push_back(group);
  }
  std::fclose(file);
  return result;
}

template <size_t N>
void set_bits(VlWide<N>& wide, int offset, int width, uint32_t value) {
  for (int bit = 0; bit < width; bit++) {
    int position = offset + bit;
    uint32_t mask = 1u << (position % 32);
    if ((value >> bit) & 1u) {
      wide[position / 32] |= mask;
    } else {
      wide[position / 32] &= ~mask;
    }
  }
}

enum SlotState { kFree, kLoading, kLoaded, kTaken };

struct Slot {
  SlotState state = kFree;
  int countdown = 0;
  int group = -1;
};

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s NAME CASE [SECOND_CASE] [refill=N] [spread=N] [ready=P] [valid=P] "
                 "[reset=CYCLE] [seed=S]\n", argv[0]);
    return 2;
  }
  const char* name = argv[1];
  Case first = read_case(argv[2]);
  Case second;
  Options options;
  for (int index = 3; index < argc; index++) {
    std::string argument = argv[index];
    size_t equals = argument.find('=');
    if (equals == std::string::npos) {
      second = read_case(argv[index]);
      continue;
    }
    std::string key = argument.substr(0, equals);
    std::string value = argument.substr(equals + 1);
    if (key == "refill") options.refill = std::stoi(value);
    else if (key == "spread") options.refill_spread = std::stoi(value);
    else if (key == "ready") options.ready_rate = std::stod(value);
    else if (key == "valid") options.valid_rate = std::stod(value);
    else if (key == "reset") options.reset_at = std::stol(value);
    else if (key == "seed") options.seed = std::stoull(value);
  }

  std::mt19937_64 rng(options.seed);
  std::uniform_real_distribution<double> uniform(0.0, 1.0);
  Vaiu_back back;

  uint64_t passed = 0;
  uint64_t failed = 0;
  auto fail = [&](const char* message, long cycle) {
    if (failed < 10) std::printf("  %s: %s at cycle %ld\n", name, message, cycle);
    failed++;
  };

  // run one case after a reset; a mid-run reset abandons the first case
  const Case* current = &first;
  Slot slots[2];
  int fill_slot = 0;
  size_t next_load = 0;
  size_t next_offer = 0;
  size_t taken = 0;
  size_t out_group = 0;
  size_t out_beat = 0;
  size_t done_groups = 0;
  int release_queue[2];
  int release_count = 0;
  std::vector<long> accept_cycle;
  std::vector<long> finish_cycle;
  bool held = false;
  uint32_t held_words[6] = {0};
  int held_last = 0;
  long reset_remaining = 0;
  bool second_started = false;
  long idle_cycles = 0;

  auto restart = [&](const Case* next) {
    current = next;
    slots[0] = Slot();
    slots[1] = Slot();
    fill_slot = 0;
    next_load = next_offer = taken = out_group = out_beat = done_groups = 0;
    release_count = 0;
    accept_cycle.assign(current->groups.size(), -1);
    finish_cycle.assign(current->groups.size(), -1);
    held = false;
  };
  restart(&first);

  // steady-state cycles per group over the middle half of a case
  auto report_timing = [&](const char* part) {
    size_t count = current->groups.size();
    if (count >= 8 && out_group == count) {
      size_t begin = count / 4;
      size_t end = count - count / 4;
      double average = static_cast<double>(finish_cycle[end] - finish_cycle[begin]) / (end - begin);
      std::printf("TIMING %s %s %.3f\n", name, part, average);
    }
  };

  back.cfg_attr_count = first.attr_count;
  back.scan_enable = 0;
  back.port_reset = 1;
  back.logic_reset = 1;
  back.group_valid = 0;
  back.out_ready = 0;
  back.operand_release = 0;
  for (int cycle = 0; cycle < 6; cycle++) {
    back.clk = 0;
    back.eval();
    back.clk = 1;
    back.eval();
  }
  back.port_reset = 0;
  back.logic_reset = 0;

  const long limit = 2000000;
  long cycle = 0;
  long last_progress = 0;
  for (; cycle < limit; cycle++) {
    // reset in the middle: port registers first, the logic one cycle later
    if (options.reset_at >= 0 && cycle == options.reset_at && !second_started) {
      reset_remaining = 6;
      second_started = true;
    }
    bool in_reset = reset_remaining > 0;
    back.port_reset = in_reset && reset_remaining <= 6 && reset_remaining > 1;
    back.logic_reset = in_reset && reset_remaining <= 5;
    if (in_reset && reset_remaining == 1) {
      restart(second.groups.empty() ? &first : &second);
      back.cfg_attr_count = current->attr_count;
    }

    // operand slots: loaded slots hold their group, free slots hold noise
    for (int slot = 0; slot < 2; slot++) {
      bool loaded = slots[slot].state == kLoaded || slots[slot].state == kTaken;
      const Group* group = loaded ? &current->groups[slots[slot].group] : nullptr;
      for (int vertex = 0; vertex < 3; vertex++) {
        int index = slot * 3 + vertex;
        set_bits(back.operand_x, 24 * index, 24, group ? group->vx[vertex] : static_cast<uint32_t>(rng()));
        set_bits(back.operand_y, 24 * index, 24, group ? group->vy[vertex] : static_cast<uint32_t>(rng()));
        set_bits(back.operand_w, 32 * index, 32, group ? group->w[vertex] : static_cast<uint32_t>(rng()));
        for (int k = 0; k < 12; k++) {
          set_bits(back.operand_attr, 32 * (index * 12 + k), 32,
                   group ? group->attr[vertex][k] : static_cast<uint32_t>(rng()));
        }
      }
    }

    // offer the oldest loaded header
    int offer_slot = -1;
    for (int slot = 0; slot < 2; slot++) {
      if (slots[slot].state == kLoaded && slots[slot].group == static_cast<int>(next_offer)) offer_slot = slot;
    }
    bool offer = !in_reset && offer_slot >= 0 && uniform(rng) < options.valid_rate;
    back.group_valid = offer;
    if (offer) {
      const Group& group = current->groups[next_offer];
      back.group_slot = offer_slot;
      back.group_x = group.x;
      back.group_y = group.y;
      back.group_triangle = group.triangle;
      back.group_cover = group.cover;
    } else {
      back.group_slot = rng() & 1;
      back.group_x = rng() & 0xFFFF;
      back.group_y = rng() & 0xFFFF;
      back.group_triangle = rng() & 0xFFFF;
      back.group_cover = rng() & 0xF;
    }
    back.out_ready = uniform(rng) < options.ready_rate;

    // sample the handshakes before the edge
    back.clk = 0;
    back.eval();
    bool accept = offer && back.group_ready;
    bool transfer = back.out_valid && back.out_ready;
    bool release = back.operand_release;

    if (in_reset && reset_remaining <= 5 && back.out_valid) fail("out_valid high during reset", cycle);

    // the port must hold a stalled beat
    if (held) {
      bool same = back.out_valid && back.out_last == held_last;
      for (int word = 0; word < 6; word++) same = same && back.out_data[word] == held_words[word];
      if (!same) fail("stalled beat changed", cycle);
    }
    held = back.out_valid && !back.out_ready;
    for (int word = 0; word < 6; word++) held_words[word] = back.out_data[word];
    held_last = back.out_last;

    // compare each beat with the model
    if (transfer && !in_reset) {
      if (out_group >= current->groups.size()) {
        fail("beat after the last group", cycle);
      } else {
        const Group& group = current->groups[out_group];
        bool same = back.out_last == group.last[out_beat];
        for (int word = 0; word < 6; word++) same = same && back.out_data[word] == group.beats[out_beat][word];
        if (same) {
          passed++;
        } else {
          if (failed < 10) {
            std::printf("  %s: group %zu beat %zu differs at cycle %ld\n    expected", name, out_group, out_beat,
                        cycle);
            for (int word = 5; word >= 0; word--) std::printf(" %08x", group.beats[out_beat][word]);
            std::printf(" %d\n    got     ", group.last[out_beat]);
            for (int word = 5; word >= 0; word--) std::printf(" %08x", back.out_data[word]);
            std::printf(" %d\n", back.out_last);
          }
          failed++;
        }
        out_beat++;
        while (out_group < current->groups.size() && out_beat == current->groups[out_group].beats.size()) {
          finish_cycle[out_group] = cycle;
          out_group++;
          out_beat = 0;
          done_groups++;
        }
      }
      last_progress = cycle;
    }

    // the back end is idle exactly when no accepted group is unfinished
    bool busy = taken > done_groups;
    if (!in_reset && busy && back.back_idle) fail("back_idle high with a group in flight", cycle);

    back.clk = 1;
    back.eval();
    if (in_reset) {
      reset_remaining--;
      continue;
    }

    // front end: take, release and refill slots
    if (accept) {
      slots[offer_slot].state = kTaken;
      accept_cycle[next_offer] = cycle;
      release_queue[release_count++] = offer_slot;
      next_offer++;
      taken++;
      last_progress = cycle;
    }
    if (release) {
      if (release_count == 0) {
        fail("release with no slot taken", cycle);
      } else {
        slots[release_queue[0]].state = kFree;
        release_queue[0] = release_queue[1];
        release_count--;
      }
    }
    for (int slot = 0; slot < 2; slot++) {
      if (slots[slot].state == kLoading && --slots[slot].countdown <= 0) slots[slot].state = kLoaded;
    }
    if (slots[fill_slot].state == kFree && next_load < current->groups.size()) {
      int delay = options.refill + (options.refill_spread > 0 ? static_cast<int>(rng() % (options.refill_spread + 1)) : 0);
      slots[fill_slot].group = static_cast<int>(next_load++);
      slots[fill_slot].state = delay > 0 ? kLoading : kLoaded;
      slots[fill_slot].countdown = delay;
      fill_slot ^= 1;
    }

    // when every beat is out and the back end is idle, go on with the second case or stop
    if (out_group == current->groups.size() && back.back_idle) {
      idle_cycles++;
      if (idle_cycles > 4) {
        if (second_started || second.groups.empty()) break;
        if (options.reset_at < 0) {
          report_timing(current == &first ? "first" : "second");
          restart(&second);
          back.cfg_attr_count = second.attr_count;
          second_started = true;
          idle_cycles = 0;
        }
      }
    } else {
      idle_cycles = 0;
    }
    if (cycle - last_progress > 5000) {
      fail("no progress for 5000 cycles", cycle);
      break;
    }
  }
  if (cycle >= limit) fail("cycle limit reached", cycle);
  if (out_group != current->groups.size()) fail("groups missing at the end", cycle);

  report_timing(second_started ? "second" : "first");
  std::printf("RESULT %s %llu %llu\n", name, static_cast<unsigned long long>(passed),
              static_cast<unsigned long long>(failed));
  return 0;
}
