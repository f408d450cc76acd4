// ============================================================================
// idle_power_main.cpp : bench driver that records switching activity as SAIF
// ============================================================================

#include <cmath>
#include <cstdint>
#include <cstdio>
#include <cstdlib>
#include <memory>
#include <string>

#include "Vbench.h"
#include "verilated.h"
#include "verilated_saif_c.h"

static std::string plusarg(const char* name) {
    const std::string match = Verilated::commandArgsPlusMatch(name);
    const std::string prefix = std::string("+") + name + "=";
    return match.rfind(prefix, 0) == 0 ? match.substr(prefix.size()) : std::string();
}

int main(int argc, char** argv) {
    auto context = std::make_unique<VerilatedContext>();
    context->commandArgs(argc, argv);
    context->traceEverOn(true);
    auto bench = std::make_unique<Vbench>(context.get());

    const std::string saif_file = plusarg("saif_file");
    const std::string stop_text = plusarg("saif_stop_ns");
    const std::string quit_text = plusarg("quit_ns");
    if (saif_file.empty()) {
        std::fprintf(stderr, "idle_power_main: +saif_file=NAME is required\n");
        return 2;
    }

    // Times in the simulator's precision
    const double per_ns = 1e-9 / std::pow(10.0, context->timeprecision());
    const uint64_t stop = stop_text.empty() ? UINT64_MAX : uint64_t(std::atof(stop_text.c_str()) * per_ns + 0.5);
    const uint64_t quit = quit_text.empty() ? UINT64_MAX : uint64_t(std::atof(quit_text.c_str()) * per_ns + 0.5);

    auto saif = std::make_unique<VerilatedSaifC>();
    bench->trace(saif.get(), 99);
    saif->open(saif_file.c_str());
    bool tracing = true;

    // The trace closes at the stop time, and the bench runs on to its end
    // unless a quit time is given.
    while (!context->gotFinish()) {
        bench->eval();
        if (tracing) saif->dump(context->time());
        if (!bench->eventsPending()) break;
        const uint64_t next = bench->nextTimeSlot();
        if (tracing && next > stop) {
            if (context->time() < stop) saif->dump(stop);
            saif->close();
            tracing = false;
            std::printf("SAIF closed at %.3f ns\n", double(stop) / per_ns);
        }
        if (next > quit) break;
        context->time(next);
    }
    if (tracing) {
        saif->close();
        std::printf("SAIF closed at %.3f ns\n", double(context->time()) / per_ns);
    }
    bench->final();
    std::printf("SIMULATION END %.3f ns\n", double(context->time()) / per_ns);
    return 0;
}
