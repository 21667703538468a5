    // Port down swept across the link-loss abort. Each round runs the next task of every
    // sweep lane, stops the clock of each link that owns one of them, and takes each task's
    // port down at its own offset from the cycle in which the link loss reaches the task
    // manager. The clock stops right after an edge of the link's SCLK divider, so the loss
    // follows a known clk_ref edge and an offset can be aimed at a core cycle. Offsets are
    // measured at the task manager's inputs.
    int loss_sweep_lanes[$];
    int loss_sweep_datagram = -1;
    real loss_sweep_from_ns = -3000, loss_sweep_to_ns = 4000, loss_sweep_step_ns = 250, loss_sweep_fine_ns = 30;
    real loss_sweep_stop_ns = 4000, loss_sweep_stop_for_ns = 5000, loss_sweep_down_ns = 10000;
    bit loss_sweep_released = 0;
    bit loss_sweep_done = 0;

    // link loss, port down, release, final datagram closed and abort pulses, on clk_core
    real loss_rises[2][$];
    real down_rises[4][$];
    real release_pulses[8][$];
    real closed_pulses[8][$];
    real abort_pulses[8][$];
    int abort_pulse_codes[8][$];
    logic [1:0] lost_before = '1;
    logic [3:0] down_before = '1;

    always @(posedge dut.clk_core)
        if (loss_sweep_lanes.size() > 0 && !dut.rst_core) begin
            for (int k = 0; k < 2; k++)
                if (dut.link_lost[k] && !lost_before[k])
                    loss_rises[k].push_back($realtime);
            for (int p = 0; p < 4; p++)
                if (dut.task_port_down[p] && !down_before[p])
                    down_rises[p].push_back($realtime);
            for (int l = 0; l < 8; l++) begin
                if (dut.lane_release[l])
                    release_pulses[l].push_back($realtime);
                if (dut.lane_ended[l] && dut.lane_status[3*l +: 3] inside {3'd2, 3'd3})
                    closed_pulses[l].push_back($realtime);
                if (dut.ln_abort[l]) begin
                    abort_pulses[l].push_back($realtime);
                    abort_pulse_codes[l].push_back(dut.ln_code[8*l +: 8]);
                end
            end
            lost_before = dut.link_lost;
            down_before = dut.task_port_down;
        end

    // SCLK divider edges of each link and clk_ref edges
    real toggle_last[2] = '{-1, -1};
    real toggle_before[2] = '{-1, -1};
    real ref_last = -1, ref_before = -1;

    always @(posedge dut.link_toggle[0] or negedge dut.link_toggle[0]) begin
        toggle_before[0] = toggle_last[0];
        toggle_last[0] = $realtime;
    end

    always @(posedge dut.link_toggle[1] or negedge dut.link_toggle[1]) begin
        toggle_before[1] = toggle_last[1];
        toggle_last[1] = $realtime;
    end

    always @(posedge clk_ref) begin
        ref_before = ref_last;
        ref_last = $realtime;
    end

    task automatic wait_toggle(int link);
        if (link == 0)
            @(posedge dut.link_toggle[0] or negedge dut.link_toggle[0]);
        else
            @(posedge dut.link_toggle[1] or negedge dut.link_toggle[1]);
    endtask

    function automatic real ref_edge_after(real when);
        real period;
        period = ref_last - ref_before;
        return ref_last + period * $ceil((when - ref_last) / period);
    endfunction

    // Delays from the last divider edge's clk_ref sample to the loss at the task manager,
    // and from a phy's link down to the port down there. Both start from estimates and
    // take the value that the last round measured.
    real loss_delay[2] = '{1350, 1350};
    real port_delay[4] = '{75, 75, 75, 75};

    // Offsets to reach: every step from from_ns to to_ns, and every core cycle within
    // fine_ns of the loss. A coarse offset is reached within half a step, a fine one
    // within half a cycle.
    real target_offset[$];
    bit target_fine[$];
    bit target_reached[$];
    bit target_taken[$];
    int target_tries[$];

    function automatic void build_targets();
        real coarse[$], fine[$];
        for (real offset = loss_sweep_from_ns; offset <= loss_sweep_to_ns + 0.5; offset += loss_sweep_step_ns)
            coarse.push_back(offset);
        for (real offset = -loss_sweep_fine_ns; offset <= loss_sweep_fine_ns + 0.5; offset += 10)
            fine.push_back(offset);
        while (coarse.size() > 0 || fine.size() > 0) begin
            bit take_fine;
            take_fine = coarse.size() == 0 || (fine.size() > 0 && fine[0] <= coarse[0]);
            target_offset.push_back(take_fine ? fine.pop_front() : coarse.pop_front());
            target_fine.push_back(take_fine);
            target_reached.push_back(0);
            target_taken.push_back(0);
            target_tries.push_back(0);
        end
    endfunction

    function automatic bit targets_open();
        foreach (target_reached[b])
            if (!target_reached[b])
                return 1;
        return 0;
    endfunction

    function automatic void reach_target(real offset);
        foreach (target_offset[b])
            if (target_fine[b] ? (offset > target_offset[b] - 5 && offset < target_offset[b] + 5)
                              : (offset >= target_offset[b] - loss_sweep_step_ns / 2 && offset < target_offset[b] + loss_sweep_step_ns / 2))
                target_reached[b] = 1;
    endfunction

    // the lowest offset not reached, not taken in this round and still ahead of the down
    function automatic int pick_target(real loss_ns, int port);
        foreach (target_offset[b])
            if (!target_reached[b] && !target_taken[b] && loss_ns + target_offset[b] - port_delay[port] >= $realtime + 20) begin
                target_taken[b] = 1;
                return b;
            end
        return -1;
    endfunction

    // per sweep task, by index into tasks
    int task_round[int];
    real task_aim[int];
    real task_phy_down[int];
    real task_loss[int];
    real task_down[int];
    real round_start[$];

    // the stop is timed from the last END of the link's tasks, or from the start of a
    // datagram of each of them at its phy
    function automatic real stop_trigger(int round_tasks[$]);
        real latest = 0;
        foreach (round_tasks[i]) begin
            task_info info;
            real when;
            int key;
            info = tasks[round_tasks[i]];
            key = key_of(info.port, info.tag, info.lane);
            if (loss_sweep_datagram < 0)
                when = info.end_time;
            else
                when = datagram_start.exists(key) && datagram_start[key].exists(loss_sweep_datagram)
                       ? datagram_start[key][loss_sweep_datagram] : -1;
            if (when < 0)
                return -1;
            latest = when > latest ? when : latest;
        end
        return latest;
    endfunction

    // The port down reaches the task manager on a core cycle that depends on the RXC phase
    // as well, so a fine offset that was missed is aimed a few ns to either side next time.
    function automatic void schedule_down_at(int index, int bin, real loss_ns);
        int port;
        real dither;
        port = tasks[index].port;
        dither = target_fine[bin] ? 3.0 * ((target_tries[bin] + 1) / 2) * (target_tries[bin] % 2 ? 1 : -1) : 0;
        target_tries[bin]++;
        task_aim[index] = target_offset[bin] + 0.0;
        task_phy_down[index] = loss_ns + target_offset[bin] - port_delay[port] + dither;
        phy_schedule_down(port, task_phy_down[index], task_phy_down[index] + loss_sweep_down_ns);
    endfunction

    task automatic sweep_round_link(int round, int link, int round_tasks[$]);
        int mine[$];
        real trigger, plan, period, stop_edge, predicted, stop_at, loss;
        foreach (round_tasks[i])
            if (tasks[round_tasks[i]].link == link)
                mine.push_back(round_tasks[i]);
        if (mine.size() == 0)
            return;

        trigger = stop_trigger(mine);
        for (int step = 0; trigger < 0 && step < 20000; step++) begin
            #100;
            trigger = stop_trigger(mine);
        end
        if (trigger < 0) begin
            fail($sformatf("sweep round %0d: link%0d tasks never reached their stop trigger", round, link));
            return;
        end

        // the divider edge to stop on, the loss it gives and each task's port down
        plan = trigger + loss_sweep_stop_ns;
        period = toggle_last[link] - toggle_before[link];
        stop_edge = toggle_last[link] + period * $ceil((plan - toggle_last[link]) / period);
        predicted = ref_edge_after(stop_edge) + loss_delay[link];
        foreach (mine[i]) begin
            int bin;
            bin = pick_target(predicted, tasks[mine[i]].port);
            task_round[mine[i]] = round;
            if (bin >= 0)
                schedule_down_at(mine[i], bin, predicted);
        end

        // stop right after that edge, before the divider's next one
        if (stop_edge - period / 2 > $realtime)
            #(stop_edge - period / 2 - $realtime);
        wait_toggle(link);
        stop_at = $realtime;
        if (link == 0)
            link0.halt(loss_sweep_stop_for_ns);
        else
            link1.halt(loss_sweep_stop_for_ns);

        for (int step = 0; step < 400 && !(loss_rises[link].size() > 0 && loss_rises[link][$] > stop_at); step++)
            #10;
        if (!(loss_rises[link].size() > 0 && loss_rises[link][$] > stop_at)) begin
            fail($sformatf("sweep round %0d: no link loss of link%0d within 4 us of its clock stop", round, link));
            return;
        end
        loss = loss_rises[link][$];
        loss_delay[link] = loss - ref_edge_after(stop_at);
        note($sformatf("sweep round %0d: link%0d stopped at %0.3f us, loss at the task manager at %0.3f us, %0.0f ns after the clk_ref edge and %0.0f ns from the prediction",
                       round, link, stop_at / 1000.0, loss / 1000.0, loss_delay[link], loss - predicted));

        // a task whose offsets were all out of reach takes one after the loss
        foreach (mine[i]) begin
            task_loss[mine[i]] = loss;
            if (!task_aim.exists(mine[i])) begin
                int bin;
                bin = pick_target(loss, tasks[mine[i]].port);
                if (bin >= 0)
                    schedule_down_at(mine[i], bin, loss);
            end
        end

        foreach (mine[i])
            if (task_aim.exists(mine[i])) begin
                int port;
                real from;
                port = tasks[mine[i]].port;
                from = task_phy_down[mine[i]];
                while ($realtime < from + 2000 && !(down_rises[port].size() > 0 && down_rises[port][$] > from))
                    #10;
                if (!(down_rises[port].size() > 0 && down_rises[port][$] > from)) begin
                    fail($sformatf("sweep round %0d: port %0d taken down at %0.3f us, not seen down by the task manager",
                                   round, port, from / 1000.0));
                    continue;
                end
                task_down[mine[i]] = down_rises[port][$];
                port_delay[port] = task_down[mine[i]] - from;
                reach_target(task_down[mine[i]] - loss);
            end
    endtask

    initial begin
        string text;
        real number;
        int value;
        int order[int][$];
        int rounds;
        #1;
        if ($value$plusargs("loss_sweep_lanes=%s", text)) begin
            parse_ints(text, loss_sweep_lanes);
            void'($value$plusargs("loss_sweep_datagram=%d", loss_sweep_datagram));
            void'($value$plusargs("loss_sweep_from_ns=%f", loss_sweep_from_ns));
            void'($value$plusargs("loss_sweep_to_ns=%f", loss_sweep_to_ns));
            void'($value$plusargs("loss_sweep_step_ns=%f", loss_sweep_step_ns));
            void'($value$plusargs("loss_sweep_fine_ns=%f", loss_sweep_fine_ns));
            void'($value$plusargs("loss_sweep_stop_ns=%f", loss_sweep_stop_ns));
            if ($value$plusargs("loss_sweep_stop_for_us=%f", number)) loss_sweep_stop_for_ns = number * 1000;
            if ($value$plusargs("loss_sweep_down_us=%f", number)) loss_sweep_down_ns = number * 1000;
            if ($value$plusargs("loss_sweep_released=%d", value)) loss_sweep_released = value != 0;
            build_targets();

            // every task of a sweep lane waits for its round
            rounds = -1;
            foreach (loss_sweep_lanes[n]) begin
                int lane_tasks[$];
                lane_tasks.delete();
                foreach (tasks[i])
                    if (tasks[i].lane == loss_sweep_lanes[n]) begin
                        lane_tasks.push_back(i);
                        task_gate[i] = 0;
                    end
                order[n] = lane_tasks;
                if (rounds < 0 || lane_tasks.size() < rounds)
                    rounds = lane_tasks.size();
            end

            for (int round = 0; round < rounds; round++) begin
                int round_tasks[$];
                bit open;
                round_tasks.delete();
                foreach (order[n]) begin
                    round_tasks.push_back(order[n][round]);
                    task_gate[order[n][round]] = 1;
                end
                round_start.push_back($realtime);
                foreach (target_taken[b])
                    target_taken[b] = 0;

                // once every offset is reached the remaining rounds run without a fault
                if (targets_open())
                    fork
                        sweep_round_link(round, 0, round_tasks);
                        sweep_round_link(round, 1, round_tasks);
                    join

                open = 1;
                for (int step = 0; step < 10000 && open; step++) begin
                    #100;
                    open = 0;
                    foreach (round_tasks[i])
                        if (tasks[round_tasks[i]].final_state == -1)
                            open = 1;
                end
                if (open) begin
                    fail($sformatf("sweep round %0d: a task has no final report after 1 ms", round));
                    break;
                end
            end
            loss_sweep_done = 1;
        end
    end

    function automatic real first_after(real pulses[$], real from, real to);
        foreach (pulses[i])
            if (pulses[i] > from && pulses[i] < to)
                return pulses[i];
        return -1;
    endfunction

    function automatic string pulses_between(int lane, real from, real to);
        string text = "";
        foreach (abort_pulses[lane][i])
            if (abort_pulses[lane][i] > from && abort_pulses[lane][i] < to)
                text = text == "" ? $sformatf("%0d", abort_pulse_codes[lane][i])
                                  : $sformatf("%s,%0d", text, abort_pulse_codes[lane][i]);
        if (text == "")
            text = "none";
        return text;
    endfunction

    function automatic string when_text(real when, real loss);
        if (when < 0)
            return "never";
        if (when >= loss)
            return $sformatf("%0.0f ns after", when - loss);
        return $sformatf("%0.0f ns before", loss - when);
    endfunction

    // The outcome that the order of loss, port down and release gives. A task released
    // before its port went down ends as without the down: as the model says if its final
    // datagram was closed before the loss, else ABORTED 16 with its abort datagram. Else a
    // port down that reached the task manager first aborts it with 18, and after the loss
    // it aborts with 18 a task that had ignored the loss and flushes one that took it,
    // which stays ABORTED 16. Within 100 ns of the release, and of the close against the
    // loss, either side's outcome is accepted.
    function automatic void check_loss_sweep();
        int missed = 0, before_loss = 0, after_loss = 0, released = 0;
        if (loss_sweep_lanes.size() == 0)
            return;
        if (!loss_sweep_done)
            fail("sweep: the rounds did not finish");
        foreach (target_reached[b])
            if (!target_reached[b]) begin
                if (missed == 0)
                    fail($sformatf("sweep: offset %0.0f ns never reached", target_offset[b]));
                missed++;
            end
        note($sformatf("sweep: %0d of %0d offsets reached over %0d rounds", target_reached.size() - missed, target_reached.size(),
                       round_start.size()));

        foreach (task_down[i]) begin
            task_info info;
            real from, to, loss, down, released_at, closed_at;
            bit ended, ended_near, released_first, release_near, ok, abort_sent;
            int key, released_state, released_code, aborted_code;
            string got, want;
            info = tasks[i];
            key = key_of(info.port, info.tag, info.lane);
            from = round_start[task_round[i]];
            to = task_round[i] + 1 < round_start.size() ? round_start[task_round[i] + 1] : $realtime;
            loss = task_loss[i];
            down = task_down[i];
            released_at = first_after(release_pulses[info.lane], from, to);
            closed_at = first_after(closed_pulses[info.lane], from, to);
            ended = closed_at >= 0 && closed_at < loss;
            ended_near = closed_at >= 0 && closed_at > loss - 100 && closed_at < loss + 100;
            released_first = released_at >= 0 && released_at < down - 100;
            release_near = released_at >= 0 && released_at >= down - 100 && released_at <= down + 100;
            abort_sent = abort_seen_time.exists(key);

            if (released_first)
                released++;
            else if (down < loss)
                before_loss++;
            else
                after_loss++;

            // outcome of a release before the down, then of the port-down abort
            released_state = ended ? info.expect_state : LANE_ABORTED;
            released_code = ended ? info.expect_code : 16;
            aborted_code = down < loss || ended ? 18 : 16;
            ok = 0;
            if (released_first || release_near)
                ok |= info.final_state == released_state && info.final_code == released_code
                      && !(released_code == 16 && !abort_sent);
            if (!released_first)
                ok |= info.final_state == LANE_ABORTED
                      && (info.final_code == aborted_code || (ended_near && down >= loss && info.final_code inside {16, 18}));
            want = released_first ? $sformatf("%s %0d", state_name(released_state), released_code)
                                  : $sformatf("ABORTED %0d", aborted_code);

            // A port that is down starts no frame, and a task that it aborts sends nothing
            // once it is up again. The 1 us covers the way of the down to the MAC.
            if (!released_first && datagram_start.exists(key))
                foreach (datagram_start[key][seq])
                    if (datagram_start[key][seq] > down + 1000)
                        fail($sformatf("sweep: task %04x lane %0d port %0d, datagram %0d started at %0.3f us, %0.0f ns after the port down",
                                       info.tag, info.lane, info.port, seq, datagram_start[key][seq] / 1000.0,
                                       datagram_start[key][seq] - down));

            got = $sformatf("%s %0d", state_name(info.final_state), info.final_code);
            if (info.final_state == LANE_ABORTED && info.final_code == 16 && abort_sent)
                got = {got, " with its abort datagram"};
            else if (info.final_state == LANE_ABORTED && info.final_code == 16)
                got = {got, " without its abort datagram"};
            if (ok)
                note($sformatf("sweep: task %04x lane %0d port %0d, down %s the loss (aimed %0.0f), closed %s, released %s, abort pulses %s, %0d delivered, %0d lost on the wire, %s",
                               info.tag, info.lane, info.port, when_text(down, loss), task_aim[i], when_text(closed_at, loss),
                               when_text(released_at, loss), pulses_between(info.lane, from, to),
                               received_count.exists(key) ? received_count[key] : 0, lost_count.exists(key) ? lost_count[key] : 0,
                               got));
            else
                fail($sformatf("sweep: task %04x lane %0d port %0d, port down %s the link loss at %0.3f us, final datagram closed %s, released %s, abort pulses %s: ended %s, %s expected",
                               info.tag, info.lane, info.port, when_text(down, loss), loss / 1000.0, when_text(closed_at, loss),
                               when_text(released_at, loss), pulses_between(info.lane, from, to), got, want));
        end
        note($sformatf("sweep: %0d tasks with the port down before the loss, %0d after it and before the release, %0d released before the down",
                       before_loss, after_loss, released));
        if (before_loss == 0 || after_loss == 0)
            fail("sweep: no task had its port go down both before the link loss and between the loss and its release");
        if (loss_sweep_released && released == 0)
            fail("sweep: no task was released before its port went down, so the range ends inside the hazard");
    endfunction
