// $fatal ends the run here instead of exiting at once, so a failing case still writes its
// coverage data; the exit status stays 1
#include <memory>

#include "verilated.h"
#include "verilated_cov.h"
#include "Vtb_top.h"

int main(int argc, char** argv) {
    const std::unique_ptr<VerilatedContext> context{new VerilatedContext};
    context->fatalOnError(false);
    context->commandArgs(argc, argv);
    const std::unique_ptr<Vtb_top> top{new Vtb_top{context.get(), ""}};

    while (!context->gotFinish()) {
        top->eval();
        if (!top->eventsPending())
            break;
        context->time(top->nextTimeSlot());
    }

    top->final();
    context->coveragep()->write();
    return context->gotError() ? 1 : 0;
}
