// Cycle driver for the interleaver and mapper unit bench
#include <algorithm>
#include <cinttypes>
#include <cstdio>
#include <cstdlib>
#include <fstream>
#include <memory>
#include <random>
#include <sstream>
#include <string>
#include <vector>

#include "Vfrontend_harness.h"
#include "verilated.h"

namespace {

struct Command {
  char kind;
  std::vector<uint64_t> values;
};

struct Engine {
  int busy_min = 0;
  int busy_max = 0;
  int strobe_min = 0;
  int strobe_max = 0;
  int stall_percent = 0;
};

const uint64_t cycle_limit = 20000000;
const uint64_t quiet_limit = 30000;

// B data layer first gap, L levels, W cycles, R reset_cycles cfg_delay,
// E busy_min busy_max strobe_min strobe_max stall_percent
std::vector<Command> read_stimulus(const char* path) {
  std::vector<Command> commands;
  std::ifstream input(path);
  std::string line;
  while (std::getline(input, line)) {
    if (line.empty() || line[0] == '#') {
      continue;
    }
    std::istringstream fields(line);
    Command command;
    fields >> command.kind;
    std::string value;
    while (fields >> value) {
      command.values.push_back(std::stoull(value, nullptr, 0));
    }
    commands.push_back(command);
  }
  return commands;
}

}  // namespace

int main(int argc, char** argv) {
  if (argc < 3) {
    std::fprintf(stderr, "usage: %s STIMULUS LOG [SEED]\n", argv[0]);
    return 2;
  }
  std::vector<Command> commands = read_stimulus(argv[1]);
  FILE* log = std::fopen(argv[2], "w");
  if (log == nullptr) {
    std::perror(argv[2]);
    return 2;
  }
  std::mt19937 random(argc > 3 ? std::strtoul(argv[3], nullptr, 0) : 1);

  auto context = std::make_unique<VerilatedContext>();
  context->randReset(2);
  auto top = std::make_unique<Vfrontend_harness>(context.get());

  Engine engine;
  size_t next_command = 0;
  uint64_t cycle = 0;
  uint64_t quiet = 0;
  int errors = 0;

  // encoder driver
  bool presenting = false;
  uint64_t gap = 0;
  uint64_t wait_cycles = 0;

  // reset and configuration
  int reset_left = 4;
  bool reset_before = false;
  int cfg_delay = 12;
  bool cfg_seen = false;
  uint8_t levels = 0;

  // controller and engine model
  bool next_complete = false;
  bool flag_pending = false;
  int busy_left = 0;
  int strobe_left = 0;

  // N-region image of the symbol being mapped
  std::vector<uint64_t> region(512, 0);
  std::vector<int> written(512, 0);
  bool frame_ready_before = false;
  uint64_t first_write = 0;
  bool symbol_started = false;

  auto uniform = [&](int low, int high) {
    return high <= low ? low : low + static_cast<int>(random() % static_cast<unsigned>(high - low + 1));
  };

  auto error = [&](const char* message) {
    if (errors < 20) {
      std::fprintf(log, "E %" PRIu64 " %s\n", cycle, message);
    }
    errors++;
  };

  // start with a falling reset edge so that every flop resets
  top->clk = 0;
  top->scan_en = 0;
  top->enc_valid = 0;
  top->rst_n = 1;
  top->eval();

  while (cycle < cycle_limit) {
    // commands that act between beats
    while (!presenting && wait_cycles == 0 && next_command < commands.size()) {
      const Command& command = commands[next_command++];
      if (command.kind == 'B') {
        top->enc_data = static_cast<uint16_t>(command.values[0]);
        top->enc_layer = command.values[1] & 1;
        top->enc_first = command.values[2] & 1;
        gap = command.values[3];
        presenting = true;
      } else if (command.kind == 'L') {
        levels = static_cast<uint8_t>(command.values[0]);
      } else if (command.kind == 'W') {
        wait_cycles = command.values[0];
      } else if (command.kind == 'R') {
        reset_left = static_cast<int>(command.values[0]);
        cfg_delay = static_cast<int>(command.values[1]);
      } else if (command.kind == 'E') {
        engine.busy_min = static_cast<int>(command.values[0]);
        engine.busy_max = static_cast<int>(command.values[1]);
        engine.strobe_min = static_cast<int>(command.values[2]);
        engine.strobe_max = static_cast<int>(command.values[3]);
        engine.stall_percent = static_cast<int>(command.values[4]);
      }
    }

    // inputs for this cycle
    bool in_reset = reset_left > 0;
    if (in_reset && !reset_before) {
      std::fprintf(log, "X %" PRIu64 "\n", cycle);
      std::fill(written.begin(), written.end(), 0);
      symbol_started = false;
    }
    reset_before = in_reset;
    if (in_reset) {
      next_complete = false;
      flag_pending = false;
      busy_left = 0;
      cfg_seen = false;
    }
    top->rst_n = in_reset ? 0 : 1;
    top->cfg_valid = (!in_reset && cfg_delay == 0) ? 1 : 0;
    top->cfg_levels = levels;
    top->enc_valid = (presenting && gap == 0) ? 1 : 0;
    bool stall = engine.stall_percent > 0 && uniform(0, 99) < engine.stall_percent;
    top->engine_idle = (busy_left == 0 && !stall) ? 1 : 0;
    top->next_complete = next_complete ? 1 : 0;
    top->clk = 0;
    top->eval();

    // sample at the rising edge
    if (top->cfg_valid) {
      cfg_seen = true;
    }
    if (top->enc_ready && (in_reset || !cfg_seen)) {
      error("enc_ready high before a valid configuration");
    }
    bool accepted = top->enc_valid && top->enc_ready;
    if (accepted) {
      std::fprintf(log, "A %" PRIu64 " 0x%04x %d %d 0x%02x\n", cycle, top->enc_data, top->enc_layer,
                   top->enc_first, top->cfg_levels);
    }
    if (top->drop_event) {
      std::fprintf(log, "D %" PRIu64 "\n", cycle);
    }
    if (top->pad_event) {
      std::fprintf(log, "P %" PRIu64 "\n", cycle);
    }
    if (top->frame_ready && !frame_ready_before) {
      std::fprintf(log, "S %" PRIu64 "\n", cycle);
    }
    frame_ready_before = top->frame_ready;
    if (top->frame_release) {
      std::fprintf(log, "F %" PRIu64 "\n", cycle);
    }
    if (top->map_write) {
      if (!top->engine_idle || top->next_complete) {
        error("map_write while the engine is busy or the flag is set");
      }
      if (written[top->map_word]) {
        char message[64];
        std::snprintf(message, sizeof message, "word %d written twice in one symbol", top->map_word);
        error(message);
      }
      if (!symbol_started) {
        first_write = cycle;
        symbol_started = true;
      }
      written[top->map_word]++;
      region[top->map_word] = top->map_data;
    }
    if (top->map_done) {
      if (std::count(written.begin(), written.end(), 1) != 512) {
        error("symbol finished with a word not written");
      }
      std::fprintf(log, "M %" PRIu64 " %" PRIu64, cycle, first_write);
      symbol_started = false;
      for (int w = 0; w < 512; w++) {
        std::fprintf(log, " %016" PRIx64, region[w]);
        written[w] = 0;
      }
      std::fprintf(log, "\n");
      flag_pending = true;
    }
    bool active = accepted || top->map_write || presenting || wait_cycles > 0 ||
                  next_command < commands.size();
    quiet = active ? 0 : quiet + 1;

    top->clk = 1;
    top->eval();

    // advance the bench state past the edge
    if (reset_left > 0) {
      reset_left--;
    } else if (cfg_delay > 0) {
      cfg_delay--;
    }
    if (accepted) {
      presenting = false;
    } else if (presenting && gap > 0) {
      gap--;
    }
    if (wait_cycles > 0) {
      wait_cycles--;
    }
    if (!in_reset) {
      if (busy_left > 0) {
        busy_left--;
      }
      if (flag_pending) {
        flag_pending = false;
        next_complete = true;
        strobe_left = uniform(engine.strobe_min, engine.strobe_max);
      } else if (next_complete && busy_left == 0) {
        if (strobe_left == 0) {
          next_complete = false;
          busy_left = uniform(engine.busy_min, engine.busy_max);
        } else {
          strobe_left--;
        }
      }
    }
    cycle++;

    if (quiet >= quiet_limit) {
      break;
    }
  }

  if (cycle >= cycle_limit) {
    error("cycle limit reached");
  }
  std::fprintf(log, "Z %" PRIu64 " %d\n", cycle, errors);
  std::fclose(log);
  top->final();
  return 0;
}
