[[ord::get_db_tech] findLayer met3] setArea 0
