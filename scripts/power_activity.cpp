// ----------------------------------------------------------------------
// power_activity.cpp    Testbench run with SAIF activity over windows
// ----------------------------------------------------------------------

#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>
#include <vector>

#include "Vcse_tb.h"
#include "verilated.h"
#include "verilated_saif_c.h"

struct Window {
  std::string file;
  uint64_t start;
  uint64_t end;
  bool done;
};

// +activity=FILE,START_NS,END_NS, once for each window
static std::vector<Window> read_windows(int argc, char** argv, double units_per_ns) {
  std::vector<Window> windows;
  for (int i = 1; i < argc; i++) {
    std::string word = argv[i];
    const std::string key = "+activity=";
    if (word.compare(0, key.size(), key) != 0) continue;
    std::string rest = word.substr(key.size());
    size_t first = rest.find(',');
    size_t second = rest.find(',', first + 1);
    if (first == std::string::npos || second == std::string::npos) {
      std::fprintf(stderr, "bad window %s\n", word.c_str());
      std::exit(2);
    }
    Window window;
    window.file = rest.substr(0, first);
    window.start = uint64_t(std::atof(rest.substr(first + 1, second - first - 1).c_str()) * units_per_ns);
    window.end = uint64_t(std::atof(rest.substr(second + 1).c_str()) * units_per_ns);
    window.done = false;
    windows.push_back(window);
  }
  return windows;
}

int main(int argc, char** argv) {
  auto context = std::make_unique<VerilatedContext>();
  context->commandArgs(argc, argv);
  context->traceEverOn(true);
  auto top = std::make_unique<Vcse_tb>(context.get());

  // Time precision of the bench is 1 ps. Each window has its own SAIF
  // writer, because a writer that was closed cannot be opened again.
  std::vector<Window> windows = read_windows(argc, argv, 1000.0);
  std::vector<std::unique_ptr<VerilatedSaifC>> writers;
  for (size_t i = 0; i < windows.size(); i++) {
    writers.push_back(std::make_unique<VerilatedSaifC>());
    top->trace(writers.back().get(), 99);
  }
  int open_window = -1;

  while (!context->gotFinish()) {
    top->eval();
    uint64_t now = context->time();

    if (open_window >= 0 && now >= windows[open_window].end) {
      writers[open_window]->dump(now);
      writers[open_window]->close();
      std::printf("ACTIVITY %s %llu %llu\n", windows[open_window].file.c_str(),
                  (unsigned long long)windows[open_window].start, (unsigned long long)now);
      std::fflush(stdout);
      windows[open_window].done = true;
      open_window = -1;
    }
    if (open_window < 0) {
      for (size_t i = 0; i < windows.size(); i++) {
        if (!windows[i].done && now >= windows[i].start) {
          writers[i]->open(windows[i].file.c_str());
          windows[i].start = now;
          open_window = int(i);
          break;
        }
      }
    }
    if (open_window >= 0) writers[open_window]->dump(now);

    if (!top->eventsPending()) break;
    context->time(top->nextTimeSlot());
  }

  if (open_window >= 0) {
    writers[open_window]->dump(context->time());
    writers[open_window]->close();
    std::printf("ACTIVITY %s %llu %llu cut\n", windows[open_window].file.c_str(),
                (unsigned long long)windows[open_window].start, (unsigned long long)context->time());
  }
  top->final();
  return 0;
}
